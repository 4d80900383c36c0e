s/assign lane_cost\[lane\] = costs_valid ? lane_sum\[lane\] : '0;/assign lane_cost[lane] = costs_valid ? '0 : lane_sum[lane];/
