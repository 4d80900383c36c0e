/word\[fault_bit\[index\]\] = fault_value\[index\];/d
