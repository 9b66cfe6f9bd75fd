# ---------------------------------------------------------------------------
# floorplan_data_out_west.tcl    Settings with data out on the west edge
# ---------------------------------------------------------------------------

dict set pin_groups data_out {west {0.00 1.00} {out_* scal_*}}
