# Scan output gating

# Put an AND with scan_en ahead of every scan output
# The AND goes in front of the port's output buffer where there is one, so that
# the port keeps a buffer as its driver. Each new cell is placed at its buffer
# (or at the pin) and left to the next legalization.
proc gate_scan_outputs {master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "scan gate: no cell $master_name"
    }

    set enable_net [[$block findBTerm scan_en] getNet]
    set gated 0
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {![regexp {^scan_out\[(\d+)\]$} $name -> index]} {
            continue
        }
        set port_net [$term getNet]

        # Find the port's buffer
        set buffer ""
        foreach iterm [$port_net getITerms] {
            set cell [$iterm getInst]
            if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
                set buffer $cell
            }
        }

        # Cut the path ahead of the buffer, or at the port
        set gate [odb::dbInst_create $block $master "scan_gate_$index"]
        set gate_net [odb::dbNet_create $block "scan_gate_out_$index"]
        if {$buffer ne ""} {
            set input [$buffer findITerm A]
            set chain_net [$input getNet]
            $input disconnect
            $input connect $gate_net
            lassign [$buffer getLocation] x y
        } else {
            set chain_net $port_net
            $term disconnect
            $term connect $gate_net
            set box [[lindex [$term getBPins] 0] getBBox]
            set core [$block getCoreArea]
            set x [expr {[$core xMax] - [$master getWidth]}]
            set y [$box yMin]
        }
        [$gate findITerm A] connect $chain_net
        [$gate findITerm B] connect $enable_net
        [$gate findITerm Y] connect $gate_net
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr gated
    }
    return $gated
}
