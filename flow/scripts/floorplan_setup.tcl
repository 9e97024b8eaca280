# Settings for the floorplan's own timing repair

# That repair times wires by wire-load models, before any placement, and would
# trade away the SLVT cells that synthesis put on its critical paths. Every
# cell keeps its Vt there.
set_opt_config -keep_sizing_vt 1
