# Netlist pin rewire

# usage: tclsh netlist_rewire.tcl INPUT OUTPUT INSTANCE PIN NET
lassign $argv input output instance pin net

# Write a name as Verilog, escaped where it needs to be
proc verilog_name {name} {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name] || [regexp {^[A-Za-z_][A-Za-z0-9_]*\[\d+\]$} $name]} {
        return $name
    }
    return "\\$name "
}

set file [open $input r]
set text [read $file]
close $file

# Find the instance statement, then the pin within it
regsub -all {[][{}()*+?.\\^$|]} [string trim [verilog_name $instance]] {\\&} pattern
if {![regexp -indices -line "^\\s*\\S+\\s+$pattern\\s*\\(" $text found]} {
    puts stderr "netlist_rewire: no instance $instance"
    exit 1
}
set start [lindex $found 0]
set end [string first ";" $text $start]
set statement [string range $text $start $end]
set replacement [string map {\\ \\\\ & \\&} ".$pin\([verilog_name $net]\)"]
if {![regsub [format {\.%s\s*\(\s*(\\\S+\s|[^()]*?)\s*\)} $pin] $statement $replacement statement]} {
    puts stderr "netlist_rewire: no pin $pin on $instance"
    exit 1
}
set text [string replace $text $start $end $statement]

set file [open $output w]
puts -nonewline $file $text
close $file
puts "netlist_rewire: $instance/$pin now on $net"
