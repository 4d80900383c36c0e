# ONE PIN MOVED BY A TRACK

# The pin named by pin moves up by track um, on the same layer and with the
# same size, so that its place is all that differs. Nothing is written
# unless the pin has exactly one shape.
$1 == "PIN" && $2 == pin { inside = 1 }
inside && $1 == "RECT" { $3 += track; $5 += track; moved++ }
$1 == "END" && $2 == pin { inside = 0 }
{ lines[NR] = $0 }

END {
    if (moved != 1) exit 1
    for (line = 1; line <= NR; line++) print lines[line]
}
