# release 1.2: the clip counter, a functional ECO on the routed release 1.1 block
include = "signoff/ec_thp.limits.toml"
design = "eco/clip_count/design.json"

[files]
synth = "build/eco_clip/flow/results/asap7/ec_thp/base/1_2_yosys.v"
odb = "build/eco_clip/flow/results/asap7/ec_thp/base/6_final.odb"
gds = "build/eco_clip/flow/results/asap7/ec_thp/base/6_final.gds"

# one SDC, which branches on the mode
[[mode]]
name = "func"
sdc = ["build/eco_clip/src/constraints/ec_thp.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco_clip/src/constraints/ec_thp.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco_clip/src/tb/fakeregfile_64x64.sv"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous, and both of its edges pass the two plain flops of reset_sync into the clk domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchroniser, and the tester holds rst_n steady while it shifts"

# configuration and readback handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.cfg_req", "u_cfg_cdc.rb_req"]
reason = "configuration and readback requests from hclk, each into a two-flop synchroniser on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.cfg_ack", "u_cfg_cdc.rb_ack", "u_cfg_cdc.ready"]
reason = "acknowledges and the ready flag from clk, each into a two-flop synchroniser on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.hold", "u_cfg_cdc.hold_clip_clear", "u_cfg_cdc.rb_index_held"]
reason = "configuration copy, the CLIP_CLEAR bit carried beside it, and readback index, held on hclk from before the request rises until the acknowledge returns, and taken on clk when the synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.rb_data_hclk"]
reason = "tap readback word (rb_hold, which synthesis names after its output), held on clk while the acknowledge is high, and taken on hclk when the synchronised acknowledge rises"

# scan chains, stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every functional flop for a scan flop and stitches the eight chains after global placement, where the RTL leaves scan_in unread and ties scan_out low"

# AHB-Lite ports that the register file ties or leaves unread
[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "the register file answers every transfer with OKAY, so hresp is tied low"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "a transfer is taken on htrans[1] alone, which tells NONSEQ and SEQ from IDLE and BUSY"

# The ECO starts from the rebuilt routed 1.1 block. It adds cells in free
# sites and rewires what the change needs. The removed cells are the old
# readback and read-state logic that the patch replaces (eco_patch.txt of the
# ECO's reports lists them), and the added sinks are the change's new flops.
[frozen]
start = "build/flow/results/asap7/ec_thp/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_067684_", "_067685_", "_067686_", "_067687_", "_067688_", "_067689_",
  "_067690_", "_067700_", "_067701_", "_067702_", "_067703_", "_067704_",
  "_067705_", "_067706_", "_067707_", "_067708_", "_067709_", "_067710_",
  "_106459_", "_106460_", "_106461_", "_106464_", "_106467_", "_106468_",
  "_106469_", "_106470_", "_106471_", "_106745_", "_106746_", "_106747_",
  "_106748_", "_106749_",
  "u_cancel.clip_count*", "u_cancel.clipped_held*", "u_ahb_regs.clip_clear_hclk*",
  "u_cfg_cdc.hold_clip_clear*",
]
reason = "the 32 removed cells drove only inputs that the patch rewires (readback word bits, hrdata[1], read_state and hreadyout), and the 20 new flops of the clip counter, its clear and its select are new sinks of the clk and hclk trees"

# ECO size
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "nets_rerouted"
max = 1000

# release 1.1 targets, kept by the ECO
[[goal]]
figure = "cell_area_um2"
max = 7300

[[goal]]
figure = "power_mw"
max = 66.0

[[goal]]
figure = "hold_slack_ns"
min = 0.006

# hand-off views of the ECO layout; the LEF must stay 1.1's
[[rebuilt]]
committed = "views/ec_thp.lef"
built = "build/eco_clip/views/ec_thp.lef"

[[rebuilt]]
committed = "views/clip_count/ec_thp_*.lib"
built = "build/eco_clip/views/ec_thp_*.lib"

# faults of the checks that the ECO brings
[[fault]]
name = "eco_patch_swapped_input"
build = "sed -i -f tests/cases/eco_patch_swapped_input.sed build/eco_clip/flow/results/asap7/ec_thp/base/6_final.v"
command = "make eco-check-patch"
says = "FAIL eco patch"
needs = [
  "build/eco_clip/flow/results/asap7/ec_thp/base/1_2_yosys.v",
  "build/eco_clip/flow/results/asap7/ec_thp/base/6_final.v",
]

# count bugs planted in the patched copy, each of which the bench must catch
[[fault]]
name = "clip_no_enable"
build = "patch -p1 --quiet -i tests/cases/clip_no_enable.patch"
fails = "bench"

[[fault]]
name = "clip_no_clear"
build = "patch -p1 --quiet -i tests/cases/clip_no_clear.patch"
fails = "bench"

[[fault]]
name = "clip_no_stop"
build = "patch -p1 --quiet -i tests/cases/clip_no_stop.patch"
fails = "bench"
