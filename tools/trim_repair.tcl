# laypnr pads hold at every endpoint within the margin unless it is told to
# pad only those that miss it, and may move cells, clock cells among them,
# unless told not to
set ::trim_repair_options {-hold_missed_only -skip_cell_moves}
