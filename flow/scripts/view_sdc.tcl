# VIEW CONSTRAINTS
# write_timing_model adds the clock port's driving cell to every arc, so the views are written from a copy
# of the functional SDC that drives only the data inputs.
set sdc_file [open $::env(SDC_SOURCE)]
set sdc_text [read $sdc_file]
close $sdc_file
set replaced [regsub -line {^(set_driving_cell .*) \[all_inputs\]$} $sdc_text {\1 $data_inputs} sdc_text]
if {$replaced != 1} {
  error "no set_driving_cell on all inputs in $::env(SDC_SOURCE)"
}
set sdc_file [open $::env(SDC) w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file
