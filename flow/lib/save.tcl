# Stage outputs

# save a stage's database, DEF and netlist under its name
proc save_stage {name} {
  global results_dir

  # write the database and the DEF, which other tools read
  write_db $results_dir/$name.odb
  write_def $results_dir/$name.def
  write_verilog $results_dir/$name.v
  puts "saved $results_dir/$name.odb, .def and .v"
}
