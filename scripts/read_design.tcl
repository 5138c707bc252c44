# Read a netlist or layout for the own checks

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_libraries $setup_corner
if {[file extension $design_file] eq ".def"} {
  read_def $design_file
} else {
  read_verilog $design_file
  link_design $design
}
