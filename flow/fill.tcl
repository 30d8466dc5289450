# Filler cells in every gap of the rows
source flow/settings.tcl
load_corners $build/5_3_route.odb

# Fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement $filler_cells
check_placement -verbose -report_file_name $build/reports/fill_placement_faults.txt
stage_done 5_4_fill
