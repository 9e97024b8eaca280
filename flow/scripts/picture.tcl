# Picture of a DEF, for the documents

set platform $::env(FLOW_PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(PICTURE_DEF)

# The power grid would hide the cells and signal wires. Its shapes are
# dropped from this session's copy only, because display controls need the
# graphical mode, which writes no image offscreen.
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}
save_image -width 640 $::env(PICTURE_FILE)
