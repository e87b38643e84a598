run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
placement_1,3_3 global placement,-1.787,-184.584,,,,,candidate depth 4 RTL; func at slow with 5% derates and ideal clocks; no timing repair
placement_1,3_5 detailed placement,-1.835,,,76,,,263 failing endpoints; global route trial on this placement
placement_1,3_5 with setup repair,-0.030,-0.048,,,,,repair_timing -setup on the legal placement
placement_2,1 synthesis,,,,,,1979133,46008 cells including 12838 buffers and inverters; area includes the eight SRAMs
placement_2,3_3 global placement,-0.763,-6.385,-0.668,,,2133007,CI run; hold is the SRAM A_DIN hold at slow before the tree
placement_2,3_5 detailed placement with setup repair,-0.010,-0.011,-0.668,0,,2147034,global route trial overflow 0; clk_link +1.616
