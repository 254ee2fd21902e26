# ----------------------------------------------------------------------------
# cell_models.tcl  Simulation models of the kit cells from Liberty
# ----------------------------------------------------------------------------

# Run by yosys -c
set library_dir $::env(LIBRARY_DIR)
set output $::env(CELL_MODELS)

set files {}
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    lappend files {*}[glob $library_dir/asap7sc7p5t_${family}_${vt}_SS_*]
  }
}
foreach file $files {
  yosys read_liberty -ignore_miss_func $file
}
yosys write_verilog -noattr $output
set out [open $output a]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Liberty gives the clock gates no function, so each gets the behaviour of
# the project's ICGx1 model, which is compiled beside this file and keeps
# its own name.
set gates {}
foreach file $files {
  set in [open $file]
  if {[string match *.gz $file]} {
    zlib push gunzip $in
  }
  foreach {match name} [regexp -all -inline {cell\s*\(\s*"?(ICG\w+)"?\s*\)} [read $in]] {
    if {$name ne "ICGx1_ASAP7_75t_R"} {
      lappend gates $name
    }
  }
  close $in
}
foreach name [lsort -unique $gates] {
  puts $out "module $name (output GCLK, input ENA, input SE, input CLK);"
  puts $out "  reg enable_latched;"
  puts $out "  always @* if (!CLK) enable_latched = ENA | SE;"
  puts $out "  assign GCLK = CLK & enable_latched;"
  puts $out "endmodule\n"
}

# ----------------------------------------------------------------------------
# Physical cells
# ----------------------------------------------------------------------------

foreach suffix {L R SL} {
  foreach cell {TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    puts $out "module ${cell}_ASAP7_75t_$suffix;\nendmodule\n"
  }
}
close $out
