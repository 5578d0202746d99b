# Partition timing model

# Write the model of the loaded corner
# The model's checks are scalars, and an input path gets slower with its input
# edge. Setup is therefore written at the pin transition budget and hold at an
# ideal edge, which bounds every edge up to the budget, and each input pin but
# the clock carries the budget as its limit, which the top's repair must meet.
proc write_part_model {corner file} {
  global level pin_transition
  set name ${level}_$corner

  # Write a level without a pin budget at its constraints' own input edges
  if {![info exists pin_transition]} {
    write_timing_model -library_name $name -cell_name $level $file
    puts "wrote $file"
    return
  }

  set inputs [all_inputs -no_clocks]
  set_input_transition 0 $inputs
  write_timing_model -library_name $name -cell_name $level $file.ideal
  set_input_transition $pin_transition $inputs
  write_timing_model -library_name $name -cell_name $level $file.budget
  exec python3 [file dirname [info script]]/part_model.py --budget $file.budget --ideal $file.ideal \
    --max-transition $pin_transition --clock clk --output $file >@ stdout 2>@ stderr
  file delete $file.ideal $file.budget
  puts "wrote $file"
}
