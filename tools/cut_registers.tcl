lassign $argv source target
set registers [lrange $argv 2 end]

set input [open $source]
set text [read $input]
close $input

# Each listed register's D pin goes to a new input of the same name in both
# netlists, so that only the logic ahead of it differs and is not compared.
set header_end [string first ";" $text]
set header [string range $text 0 [expr {$header_end - 1}]]
set body [string range $text $header_end end]
set ports {}
foreach register $registers {
    set start [string first "\\$register" $body]
    if {$start < 0} {
        puts stderr "cut_registers: no register $register in $source"
        exit 1
    }
    set end [string first ");" $body $start]
    set cell [string range $body $start $end]
    set port "cut_[regsub -all {[^A-Za-z0-9]} $register _]"
    if {![regsub {\.D\([^)]*\)} $cell ".D($port)" cell]} {
        puts stderr "cut_registers: register $register has no D pin"
        exit 1
    }
    set body [string replace $body $start $end $cell]
    lappend ports $port
}
set header [regsub {\)\s*$} $header ",\n    [join $ports ",\n    "])"]
set declarations [join [lmap port $ports {string cat " input " $port ";"}] "\n"]
set body [regsub {^;} $body ";\n$declarations"]

set output [open $target w]
puts -nonewline $output $header$body
close $output
