# A register's clock is traced back through buffers, inverters and clock gates
# to its port.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set drivers [lmap iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set iterm
        }]
        if {[llength $drivers] != 1} break
        set inst [[lindex $drivers 0] getInst]
        switch -glob [[$inst getMaster] getName] {
            ICG* {set input CLK}
            BUF* - INV* - HB* {set input A}
            default {return ""}
        }
        set net [[$inst findITerm $input] getNet]
    }
    return ""
}
