# Pin sides by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ports_matching {block args} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# Put the PHY, pixel clock and pixel reset on the west edge
set west [ports_matching $block phy_* clk_pix rst_pix_n]
set_io_pin_constraint -pin_names $west -region left:*

# Put the links, AXI, core clock, core reset, phase and test ports on the east edge
set east [ports_matching $block mem_* axil_* clk_core rst_core_n scan_*]
set_io_pin_constraint -pin_names $east -region right:*
