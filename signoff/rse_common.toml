# Modes, ports, memories, crossings and scan of both revisions

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port drivers and loads, as the constraints set them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

# Scan and test ports carry no function outside shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.1]

# Scan shift: a quarter of the 4 ns period outside the block
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Memories, with the project's models (the kit's OR writes into the old word,
# and fakeram7_64x256 ships none)
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "dec_rst_n"]
modes = ["func"]
reason = "outside pins, asynchronous to both clocks; each reaches only its two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "dec_rst_n"]
modes = ["shift"]
reason = "with test_mode at 1 the synchronizers are bypassed and the scan controller drives the reset straight"

[[crossing]]
scheme = "synchroniser"
from = ["u_luma_fifo.wr_gray", "u_luma_fifo.rd_gray", "u_record_fifo.wr_gray", "u_record_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers into two-flop sync_cell synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_luma_fifo.storage", "u_record_fifo.storage"]
reason = "FIFO words, read only behind the synchronized write pointer"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first placement"

# Coverage points that no legal input reaches
[[coverage.exclude]]
module = "src_ring"
text = ["else if (beat_start && row_open)"]
reason = "a start of picture would have to reach the packer inside an open row: every row ends with its luma_tlast beat before the next row starts, a lone decoder reset puts its abort entry into the FIFO ahead of any new beat and that entry closes the open row, and a core reset clears row_open and then drops luma up to a start of picture"

[[coverage.exclude]]
module = "src_ring"
text = ["cur_pic <= beat_start ? beat_pic : row_pic"]
reason = "the start beat would have to be the last beat of its row, a row of one beat, but a row is W / 8 beats with W at least 64 and luma_tuser[0] marks only the first beat of row 0"

# Inputs that the function never reads
[[allow]]
what = "unread_input"
names = ["luma_tdata[0]", "luma_tdata[10]", "luma_tdata[20]", "luma_tdata[30]", "luma_tdata[40]", "luma_tdata[50]", "luma_tdata[60]", "luma_tdata[70]"]
reason = "each 10-bit sample is rounded to 8 bits as (x + 2) >> 2, which bit 0 never changes"

[[allow]]
what = "unread_input"
names = ["fs_tlast"]
reason = "each response's length follows from its request (two beats a row), so the engine counts beats and does not read the last-beat flag"
