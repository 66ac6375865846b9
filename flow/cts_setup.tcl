# Clock tree setup

# Estimate clock wires on M5
# The platform's clock wire estimate is 51 ohm/um, while the tree is routed on M5 and above at about 19 ohm/um.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
# Left on, the tree builder gives the SRAMs a tree of their own and delays the register tree to match it. The pins are hung on the register tree once it is built.
set ::sram_clock_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        dict set ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
        $pin disconnect
    }
}
utl::info FLW 931 "cts_setup: took [dict size $::sram_clock_nets] SRAM clock pins off the tree"
