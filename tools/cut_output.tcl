lassign $argv port source target

set input [open $source]
set text [read $input]
close $input

# Drop the port from the module header and keep its net as a wire.
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set cut [regsub "\\m$port\\M\\s*,\\s*" $header "" header]
if {!$cut} {
    set cut [regsub ",\\s*\\m$port\\M(\\s*\\))" $header {\1} header]
}
set body [string range $text [expr {$header_end + 1}] end]
set declared [regsub "\\moutput(\\s+(?:\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)" $body {wire\1} body]
if {!$cut || !$declared} {
    puts stderr "cut_output: no output port $port in $source"
    exit 1
}

set output [open $target w]
puts -nonewline $output $header$body
close $output
