# Worst setup slack of each class of paths at the slow corner, from a routed
# layout and its extracted parasitics or from a placed one. Classes follow
# the units and the two crossings, and each line names the class's worst path.

set platform_dir $::env(PLATFORM_DIR)
foreach library [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
}
read_db $::env(LAYOUT_DB)

# A placed layout has no parasitics of its own. Its wires are estimated as
# the placement stages estimate them, and its clocks are ideal.
if {$::env(SPEF) eq "placement"} {
    read_sdc $::env(CLOCK_SDC)
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(CLOCK_SDC)
}

# CLASSES

# The first class whose pattern matches the endpoint takes the path. The
# RESULTS counter is matched first, then the crossings, the classes named by
# both ends, and the port classes and the bank reads on the startpoint.
set pair_classes {
    {bank reads to combiner} {^g_bank} {^u_comb\.}
}
set start_classes {
    {result ready port}     {^m_res_tready$}
    {estimate stream ports} {^s_est_}
    {AHB-Lite ports}        {^(s_ahb_|hresetn)}
    {bank reads}            {^g_bank}
}
set end_classes {
    {RESULTS counter}       {^u_regs\.results_q}
    {other counters}        {^u_regs\.(packets|errors)_q}
    {register file}         {^u_regs\.}
    {AHB-Lite slave}        {^u_ahb\.}
    {result unit}           {^(u_result\.|m_res_)}
    {lane arithmetic}       {^u_search\.g_lane}
    {reduction and best}    {^u_search\.}
    {combiner}              {^u_comb\.}
    {CORDIC}                {^u_cordic\.}
    {estimate writer}       {^(u_writer\.|s_est_)}
    {memories}              {^g_(bank|table)}
    {sequencer and BIST}    {^(u_seq|u_mbist)\.}
}

proc class_of {start end start_clock end_clock} {
    if {[regexp {^u_regs\.results_q} $end]} {
        return "RESULTS counter"
    }
    if {$start_clock eq "hclk" && $end_clock eq "clk"} {
        return "hclk to clk crossings"
    }
    if {$start_clock eq "clk" && $end_clock eq "hclk"} {
        return "clk to hclk crossings"
    }
    foreach {name start_pattern end_pattern} $::pair_classes {
        if {[regexp $start_pattern $start] && [regexp $end_pattern $end]} {
            return $name
        }
    }
    foreach {name pattern} $::start_classes {
        if {[regexp $pattern $start]} {
            return $name
        }
    }
    foreach {name pattern} $::end_classes {
        if {[regexp $pattern $end]} {
            return $name
        }
    }
    return other
}

# WORST PATH OF EACH ENDPOINT

set worst [dict create]
set ends [dict create]
proc add_path {path} {
    set start [get_full_name [$path startpoint]]
    set end [get_full_name [$path endpoint]]
    # rst_n is bounded by set_max_delay alone and has no launching clock.
    set start_clock [$path startpoint_clock]
    set start_clock [expr {$start_clock in {NULL {}} ? "" : [get_name $start_clock]}]
    set end_clock [$path endpoint_clock]
    set end_clock [expr {$end_clock in {NULL {}} ? "" : [get_name $end_clock]}]
    regsub {/[^/]+$} $start {} start
    regsub {/[^/]+$} $end {} end
    set class [class_of $start $end $start_clock $end_clock]
    set slack [$path slack]
    dict set ::ends $class $end 1
    if {![dict exists $::worst $class] || $slack < [lindex [dict get $::worst $class] 0]} {
        dict set ::worst $class [list $slack $start $end]
    }
    return $class
}

foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1000] {
    add_path $path
}

# The worst path into an endpoint of a class named by both ends often starts
# elsewhere, so those classes are searched again between their own cells.
# Their endpoints stay counted in the class of their worst path as well.
set cells [get_cells *]
foreach {name start_pattern end_pattern} $pair_classes {
    set starts {}
    set finishes {}
    foreach cell $cells {
        set cell_name [get_full_name $cell]
        if {[regexp $start_pattern $cell_name]} {
            lappend starts $cell
        }
        if {[regexp $end_pattern $cell_name]} {
            lappend finishes $cell
        }
    }
    if {![llength $starts] || ![llength $finishes]} continue
    foreach path [find_timing_paths -from $starts -to $finishes -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 1000] {
        if {[add_path $path] ne $name} {
            error "a path from [get_full_name [$path startpoint]] to [get_full_name [$path endpoint]] is not in $name"
        }
    }
}

set lines {}
dict for {class entry} $worst {
    lassign $entry slack start end
    lappend lines [list $slack [format "%-24s %8.1f ps %6d endpoints  %s -> %s" \
        $class [expr {1e12 * $slack}] [dict size [dict get $ends $class]] $start $end]]
}
puts "class                     worst slack  endpoints under 1 ns"
foreach line [lsort -real -index 0 $lines] {
    puts [lindex $line 1]
}

# PORT BUDGETS

# The worst path from each interface's inputs and into its outputs, with
# the port's budget taken as the constraints give it.
proc worst_port_path {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        error "no timed path $args"
    }
    set path [lindex $paths 0]
    return [format "%8.1f ps  %s -> %s" [expr {1e12 * [$path slack]}] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}

set interfaces {
    {estimate stream} {s_est_tvalid s_est_tdata[*] s_est_tuser[*] s_est_tlast} {s_est_tready}
    {AHB-Lite}        {s_ahb_hsel s_ahb_haddr[*] s_ahb_htrans[*] s_ahb_hwrite s_ahb_hsize[*] s_ahb_hwdata[*] s_ahb_hready}
                      {s_ahb_hreadyout s_ahb_hrdata[*] s_ahb_hresp}
    {result stream}   {m_res_tready} {m_res_tvalid m_res_tdata[*]}
    {hresetn}         {hresetn} {}
}
puts ""
puts "port budget               worst slack"
foreach {name inputs outputs} $interfaces {
    puts [format "%-24s in %s" $name [worst_port_path -from [get_ports $inputs]]]
    if {[llength $outputs]} {
        puts [format "%-24s out %s" $name [worst_port_path -to [get_ports $outputs]]]
    }
}
