# Functional netlist of the placed design, without the scan chain outputs
read_db $::env(NETLIST_SOURCE)

foreach port [get_ports scan_out*] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
}

write_verilog $::env(NETLIST_TARGET)
