# Tavira-TR sign-off settings of the design, shared by every layout
#
# The configurations of the 80 MHz grade (tavira_tr), of the 90 MHz grade
# (tavira_tr_90) and of the compact derivative (tavira_tr_compact) each
# include this file beside their limits and the settings of their layout.

design = "design.json"

# Kit SRAMs. The layout reads run-time copies of their LEFs with an antenna
# gate area on every input pin, which the kit's views lack.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/platform/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/platform/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

# Databases of the flow: the synthesized netlist, and the final DEF and GDS.
# The DEF is written from the final database, with the keep-out's routing
# obstructions, which the stock 6_final.def leaves out. The layout folder is
# given by the layout's settings, and each layout folder holds a copy of the
# one synthesized netlist.
[files]
synth = "$layout/synth/tavira_tr.v"
def = "$layout/tavira_tr.final.def"
gds = "$layout/tavira_tr.gds"

# SRAM address and mask pins
[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "the SRAM Liberty limits address and mask slew to 0.04 ns, which no cell meets, and the SDC holds the design to 0.5 ns"

# scan, added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for their scan twins after the floorplan and stitched into chains after the first placement, so scan_en is held low in the functional comparison"

# resets in test mode
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["afe_rst_n", "core_rst_n"]
reason = "with scan_mode high both reset synchronizers are bypassed and the ports clear every register directly, and the tester holds them still while the chains shift"

# resets in functional use
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["afe_rst_n"]
to = ["u_afe_reset.stage_1", "u_afe_reset.stage_2"]
reason = "asynchronous assertion, released through the two-stage reset synchronizer of the AFE domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.stage_1", "u_core_reset.stage_2"]
reason = "asynchronous assertion, released through the two-stage reset synchronizer of the core domain"

# input FIFO pointers and lost count
[[crossing]]
scheme = "synchroniser"
from = ["u_afe_fifo.write_gray", "u_afe_fifo.lost_gray"]
stages = 3
reason = "Gray-coded write pointer and lost-sample count, one stage longer than the flags so that the read side never compares against a pointer that a reset has disturbed"

[[crossing]]
scheme = "synchroniser"
from = ["u_afe_fifo.read_gray"]
reason = "Gray-coded read pointer into the AFE domain"

# input FIFO handshake flags
[[crossing]]
scheme = "synchroniser"
from = ["u_afe_fifo.core_running", "u_afe_fifo.write_ack"]
reason = "single-bit running flag of the core side and acknowledgment of the AFE side, each read through a two-flop synchronizer"

# input FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_afe_fifo.g_word[*].word_data"]
to = ["u_afe_fifo.rd_data"]
reason = "a word is read only behind the synchronized write pointer, after it has been still for two core cycles"

# core reset into the AFE side
[[crossing]]
scheme = "other"
from = ["u_core_reset.stage_2"]
to = ["u_afe_fifo.afe_ready", "u_afe_fifo.u_running_sync.stage", "u_afe_fifo.write_ack"]
reason = "the core reset clears the AFE side's handshake flops at once, and their data inputs are already low when it is released, so the release can't make them metastable"
