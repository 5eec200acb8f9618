// Bench of the four-state reset test, after the design and the cell models
tb/models/fakeram7_256x256.v
tb/models/fakeram7_64x256.v
tb/models/fakeram_256x128.v
tb/reset_x_tb.sv
