# Reader of a flat Verilog netlist, for the scan and reset checks
#
# read_netlist FILE fills the globals masters (instance to cell), pins
# (instance and pin to net), loads (net to instance and pin pairs, or assign
# and the assigned net) and port_width (bus port to bits). It fails on a file
# with more than one module.

proc net_name {name} {
    string trim [string trimleft [string trim $name] "\\"]
}

proc read_netlist {file} {
    global masters pins loads port_width
    set masters {}
    set pins {}
    set loads {}
    set port_width {}

    set handle [open $file]
    set text [read $handle]
    close $handle
    set text [regsub -all {//[^\n]*} $text ""]
    set text [regsub -all {/\*.*?\*/} $text ""]
    set text [regsub -all {\(\*[^*]*\*\)} $text ""]

    set modules 0
    foreach statement [split $text ";"] {
        set statement [string trim [regsub -all {\s+} $statement " "]]
        regsub {^endmodule ?} $statement "" statement
        if {[regexp {^module } $statement]} {
            incr modules
        } elseif {[regexp {^(?:input|output|inout) (?:wire )?\[(\d+):(\d+)\] (\w+)$} $statement -> high low port]} {
            dict set port_width $port [expr {abs($high - $low) + 1}]
        } elseif {[regexp {^assign (\S+(?: \S+)?) = (\S+(?: \S+)?)$} $statement -> target source]} {
            dict lappend loads [net_name $source] [list assign [net_name $target]]
        } elseif {[regexp {^(\w+) (\\\S+ |\S+) ?\((.*)\)$} $statement -> master name connections]} {
            if {$master in {module input output inout wire reg supply0 supply1}} continue
            set name [net_name $name]
            dict set masters $name $master
            foreach {whole pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
                set net [net_name $net]
                if {$net eq "" || [string index $net 0] eq "\{"} continue
                dict set pins $name $pin $net
                dict lappend loads $net [list $name $pin]
            }
        }
    }
    if {$modules != 1} {
        error "$file holds $modules modules, not one flat module"
    }
}

# Net on a pin of an instance, or nothing
proc pin_net {name pin} {
    global pins
    if {[dict exists $pins $name $pin]} {
        return [dict get $pins $name $pin]
    }
    return ""
}
