# Copy of a flat netlist without one output port, for eqcheck: tclsh tools/drop_port.tcl PORT IN.v OUT.v
# The port's net stays as a wire, so whatever drives it is kept and still compared where it is read.

lassign $argv port source target
set in [open $source]
set text [read $in]
close $in

set header_end [string first ");" $text [string first "module " $text]]
set header [string range $text 0 $header_end]
set body [string range $text $header_end+1 end]

set header [regsub -all [string map [list PORT $port] {([(,]\s*)PORT\s*,\s*}] $header {\1}]
set header [regsub -all [string map [list PORT $port] {,\s*PORT(\s*\))}] $header {\1}]
set body [regsub -line [string map [list PORT $port] {^(\s*)output(\s+\[[^\]]*\])?\s+PORT\s*;}] $body "\\1wire\\2 $port;"]

set out [open $target w]
puts -nonewline $out "$header$body"
close $out
