# Netlist output removal

# usage: tclsh drop_output.tcl INPUT OUTPUT PORT
lassign $argv input output port
set in [open $input r]
set out [open $output w]

# Take the port out of the module header
set header ""
while {[gets $in line] >= 0} {
    append header $line "\n"
    if {[string match "*);*" $line]} {
        break
    }
}
set name [string map {[ \\[ ] \\] . \\.} $port]
if {![regsub [format {,\s*\\?%s(\s*[,)])} $name] $header {\1} header]
    && ![regsub [format {\(\s*\\?%s\s*,\s*} $name] $header "(" header]} {
    puts stderr "drop_output: no port $port in the module header"
    exit 1
}
puts -nonewline $out $header

# Turn its declaration into a wire
set declaration [format {^(\s*)output(\s+(?:\[[^]]*\]\s*)?)%s\s*;} $port]
set declared 0
while {[gets $in line] >= 0} {
    if {!$declared && [regsub $declaration $line "\\1wire\\2$port;" line]} {
        set declared 1
    }
    puts $out $line
}
close $in
close $out
if {!$declared} {
    puts stderr "drop_output: no output declaration of $port"
    exit 1
}
puts "drop_output: $port removed from $output"
