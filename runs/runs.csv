run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
base_synthesis_first,71894c5,synthesis,-0.60,,,,,122020
base_floorplan_fit,71894c5,floorplan,,,,,,137536
base_placement_first,71894c5,global placement,0.610,0.000,0.347,0.10,,168468
base_placement_first,71894c5,detailed placement,1.248,0.000,0.322,,,168719
final_placement_first,b1c4d34,detailed placement,1.102,0.000,0.353,0.10,,192008
