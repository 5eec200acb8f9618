run,rtl,stage,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,note
001,1a53bc0,synthesis,87884,63757,,,,,,first full-size synthesis; 30067 registers; estimate misses clk by 108 ps
002,69b2f80,placement,89687,67651,-192.9,-220475,44.0,0.098,,SS ideal clocks after setup repair; 154180 placed instances; 10.4% SLVT
003,7e1c9d9,synthesis,81464,62567,,,,,,LANES 5 against 89687 cells at LANES 6 on the same RTL; LANES set to 5
003,5866607,placement,81464,66033,-84.6,-18897,40.3,0.100,,LANES 5; SS ideal clocks after setup repair; 138923 placed instances; 9.9% SLVT
