# tclsh tools/strip_ports.tcl IN OUT TOP PORT...
# Writes a copy of a gate netlist whose top module no longer has the named output ports.
# Their nets stay as wires, so the cells that drove them are still there.

lassign $argv source target top
set ports [lrange $argv 3 end]

set file [open $source]
set text [read $file]
close $file

set header_start [regexp -indices -inline -line "^\\s*module\\s+$top\\s*\\(" $text]
if {$header_start eq ""} { error "strip_ports: no module $top in $source" }
set list_start [lindex $header_start 0 1]
set list_end [string first ")" $text $list_start]
set names [split [string range $text [expr {$list_start + 1}] [expr {$list_end - 1}]] ","]

set kept {}
set removed {}
foreach name $names {
    if {[string trim $name] in $ports} {
        lappend removed [string trim $name]
    } else {
        lappend kept [string trim $name]
    }
}
foreach port $ports {
    if {$port ni $removed} { error "strip_ports: $top has no port $port" }
}

set body [string range $text [expr {$list_end + 1}] end]
foreach port $ports {
    set pattern "^(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\\\]\]+\\\]\\s*)?)$port\\s*;"
    if {![regsub -line $pattern $body "\\1wire\\2$port;" body]} {
        error "strip_ports: no output declaration of $port"
    }
}

set file [open $target w]
puts -nonewline $file [string range $text 0 $list_start]
puts -nonewline $file [join $kept ",\n    "]
puts -nonewline $file ")"
puts -nonewline $file $body
close $file
