include = "signoff/balloch_dsf.limits.toml"
design = "design.json"
# extraction and the decks take several times their default time at this size
patience = 3

[files]
synth = "build/balloch_dsf/synth/balloch_dsf.v"
def = "build/balloch_dsf/final/balloch_dsf.def"
gds = "build/balloch_dsf/final/balloch_dsf.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# own models: the kit's fakeregfile model has the wrong ports, and the fakeram models OR their writes
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

# coverage: branches that no input reaches
[[coverage.exclude]]
module = "csr_regs"
text = ["end else if (!table_done) begin", "end else if (!counter_done) begin"]
reason = "table_done and counter_done stay high only while their request is held and fall one core cycle after it is dropped, before the register port can take the next command or read, so a new request never finds them high"

[[coverage.exclude]]
module = "output_aligner"
text = ["end else if (dword == b_stop) begin"]
reason = "a fragment that starts inside a word carries its 8-byte header and at least one 4-byte payload dword, so it ends on the word's last dword at the earliest and no dword lies beyond b_stop"

# structure: what the register port never uses or drives
[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "the register port answers OKAY or SLVERR only, so the low bit of each response is always 0"

[[allow]]
what = "unread_input"
names = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]", "csr_wstrb"]
reason = "the registers are 32 bits wide and word addressed, and a write always writes the whole register"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches, open while the launching tree's clock is low, where a scan chain passes from one leaf clock tree to the next; functional mode holds scan_en low, so they drive only unselected SI pins"

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n", "csr_rst_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_core_reset_sync.second_stage_n", "u_clock_reset.u_fab_reset_sync.second_stage_n"]
modes = ["func"]
reason = "a domain's synchronized reset, seen by the other domains through their own two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.fab_quiet_held", "u_desc_intake.active", "u_desc_intake.u_credit_fifo.wr_pointer_gray", "u_desc_intake.u_credit_fifo.rd_pointer_gray", "u_desc_intake.u_desc_fifo.wr_pointer_gray", "u_desc_intake.u_desc_fifo.rd_pointer_gray", "u_frame_path.u_fetch.u_request_fifo.wr_pointer_gray", "u_frame_path.u_fetch.u_request_fifo.rd_pointer_gray", "u_frame_path.u_staging.fab_count_gray"]
gated_by = ["u_clock_reset.u_core_reset_delay.history", "u_clock_reset.u_core_reset_sync.second_stage_n", "u_clock_reset.u_fab_down_sync.second_stage", "u_clock_reset.u_fab_reset_delay.history", "u_clock_reset.u_fab_reset_sync.second_stage_n", "u_clock_reset.u_core_down_sync.second_stage"]
reason = "Gray-coded FIFO and staging pointers and single-bit status flags into two-stage synchronizers, which the crossing flushes clear"

[[crossing]]
scheme = "qualified"
from = ["u_desc_intake.u_desc_fifo.g_gated_storage.g_entry[0].word", "u_desc_intake.u_desc_fifo.g_gated_storage.g_entry[1].word", "u_desc_intake.u_desc_fifo.g_gated_storage.g_entry[2].word", "u_desc_intake.u_desc_fifo.g_gated_storage.g_entry[3].word", "u_desc_intake.u_desc_fifo.g_gated_storage.g_entry[4].word", "u_desc_intake.u_desc_fifo.g_gated_storage.g_entry[5].word", "u_desc_intake.u_desc_fifo.g_gated_storage.g_entry[6].word", "u_desc_intake.u_desc_fifo.g_gated_storage.g_entry[7].word", "u_desc_intake.u_credit_fifo.storage", "u_frame_path.u_fetch.u_request_fifo.storage"]
reason = "FIFO words, read only below the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_frame_path.u_staging.g_table[0].entries", "u_frame_path.u_staging.g_table[1].entries", "u_frame_path.u_staging.g_table[2].entries", "u_frame_path.u_staging.g_table[3].entries", "u_frame_path.u_staging.g_table[4].entries", "u_frame_path.u_staging.g_table[5].entries", "u_frame_path.u_staging.g_table[6].entries", "u_frame_path.u_staging.g_table[7].entries", "u_frame_path.u_staging.g_table[8].entries", "u_frame_path.u_staging.g_table[9].entries", "u_frame_path.u_staging.g_table[10].entries", "u_frame_path.u_staging.g_table[11].entries", "u_frame_path.u_staging.g_table[12].entries", "u_frame_path.u_staging.g_table[13].entries", "u_frame_path.u_staging.g_table[14].entries", "u_frame_path.u_staging.g_table[15].entries"]
reason = "lane count of each staging request, written on fab_clk as the request is issued and read on core_clk only for a return that the synchronized Gray write count shows; an entry is written again only for the request 16 later, which the core grants only after counting the earlier return"

# hold and area recovery after release 1.0 (route-9: 22,420.8 um2 of standard cells, 103.8 mW on the workload at TT)
[[goal]]
figure = "cell_area_um2"
max = 21700

[[goal]]
figure = "power_mw"
max = 103.8
