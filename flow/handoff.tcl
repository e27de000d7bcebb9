source flow/setup.tcl
read_db $::env(HANDOFF_ODB)

set block [ord::get_db_block]
set views $::env(HANDOFF_VIEWS)
set name $::env(DESIGN)
file mkdir $views

# LVS NETLIST

# Fill and tap cells are left out, because the kit's subcircuits for them hold no device and the
# extracted layout has nothing to match them with. Antenna diodes (and decaps, should a later flow
# place them) hold devices and stay.
write_verilog -include_pwr_gnd -remove_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__tapvpwrvgnd_1} $views/${name}_lvs.v

# ABSTRACT

# write_abstract_lef copies every routing blockage into the OBS, so the keep-out's own blockages
# would close the aging monitor's corner on met1 to met4. Those over a hard placement blockage are
# removed in this session only, and the abstract then shows the shapes the block really has there.
# Nothing is cut out of the writer's output, because a shape of the block in the corner must stay
# in the OBS and fail make check-abstract.
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set corner [$blockage getBBox]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= [$corner xMin] && [$box yMin] <= [$corner yMin]
            && [$box xMax] >= [$corner xMax] && [$box yMax] >= [$corner yMax]} {
            puts "keep-out blockage on [[$box getTechLayer] getName] left out of the abstract"
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
}
if {$removed == 0} {
    error "no routing blockage over a hard placement blockage: the keep-out was not found"
}

# Each shape is grown by ten track pitches of its layer and shrunk back, which fills the gaps of up
# to twenty pitches between shapes and keeps the file small.
write_abstract_lef -bloat_factor 10 $views/${name}_writer.lef
