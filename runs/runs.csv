run,num_states,stage,cells,logic_cells,cell_area_um2,wns_ns,tns_ns,hold_ns,overflow,drc,record
synth-16,16,synthesis,140079,131356,15181,,,,,,synthesis_states.rst
synth-8,8,synthesis,98181,91164,10716,,,,,,synthesis_states.rst
place-16-1,16,placement,136546,,16560,-0.301,-854.5,,,,placement_first.rst
place-16-2,16,placement,136700,,16577,-0.380,-81.2,,,,placement_first.rst
