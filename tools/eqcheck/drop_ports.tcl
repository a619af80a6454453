lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

# The port list ends at the first ");", and the removed outputs become plain wires below it.
set split [string first ");" $text]
set header [string range $text 0 [expr {$split - 1}]]
set body [string range $text $split end]
foreach port $ports {
    set header [regsub -all [format {,\s*%s(?=\s*(,|$))} $port] $header ""]
    set header [regsub -all [format {\(\s*%s\s*,\s*} $port] $header "("]
    set body [regsub -all -line [format {^(\s*)output(\s+\[[^]]*\])?(\s+%s\s*;)} $port] $body {\1wire\2\3}]
}

set channel [open $target w]
puts -nonewline $channel $header$body
close $channel
