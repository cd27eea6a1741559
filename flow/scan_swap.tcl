# Scan flops in place of every flop of chan

# Every flop becomes an SDFHx1 (SDFLx1 on a falling edge) of its own flavour,
# with its scan enable on scan_en. The scan inputs are stitched after global
# placement. ASAP7's scan flops have only QN, like the flops they replace.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx\d_ASAP7_75t_(\w+)$} [$master getName] -> edge flavour]} {
        if {[regexp {^DFF} [$master getName]]} {
            error "[$inst getName] is a [$master getName], which has no scan twin"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x1_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan swap: $swapped flops"
