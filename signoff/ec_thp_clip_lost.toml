# release 1.4: CLIP_LOST and ID 0x4543_0104, a metal-only ECO of spare cells
# on the routed release 1.3 block
include = "signoff/ec_thp.limits.toml"
design = "eco/clip_lost/design.json"

[files]
synth = "build/eco_lost/flow/results/asap7/ec_thp/base/1_2_yosys.v"
odb = "build/eco_lost/flow/results/asap7/ec_thp/base/6_final.odb"
gds = "build/eco_lost/flow/results/asap7/ec_thp/base/6_final.gds"

# one SDC, which branches on the mode
[[mode]]
name = "func"
sdc = ["build/eco_lost/src/constraints/ec_thp.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco_lost/src/constraints/ec_thp.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco_lost/src/tb/fakeregfile_64x64.sv"]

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

# The ECO starts from the routed 1.3 block that make builds from the
# locked sources. Only spare cells change their connections, and only the
# metal and vias up to M5 may change.
[frozen]
start = "build/flow/results/asap7/ec_thp/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]

# ECO size
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

# release targets, kept by the ECO
[[goal]]
figure = "cell_area_um2"
max = 7400

[[goal]]
figure = "power_mw"
max = 66.0

[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "setup_slack_ns"
min = 0.0

# hand-off views of the ECO layout; the LEF must stay 1.1's
[[rebuilt]]
committed = "views/ec_thp.lef"
built = "build/eco_lost/views/ec_thp.lef"

[[rebuilt]]
committed = "views/clip_lost/ec_thp_*.lib"
built = "build/eco_lost/views/ec_thp_*.lib"

# faults of the used-spares list, planted in the ECO's own list
[[fault]]
name = "spares_used_unlisted"
build = "sed -i '/^spare_i31_ao21_0/d' build/eco_lost/flow/reports/asap7/ec_thp/base/spares_used.txt"
command = "make eco-lost-check-spares"
says = "FAIL spares: spare_i31_ao21_0/Y drives net eco_lost_word16"
needs = [
  "build/flow/results/asap7/ec_thp/base/3_4_spares.odb",
  "build/eco_lost/flow/results/asap7/ec_thp/base/6_final.odb",
  "build/eco_lost/flow/reports/asap7/ec_thp/base/spares_used.txt",
]

[[fault]]
name = "spares_listed_unused"
build = "printf 'spare_i05_inv_0\\tnothing\\n' >> build/eco_lost/flow/reports/asap7/ec_thp/base/spares_used.txt"
command = "make eco-lost-check-spares"
says = "FAIL spares: spare_i05_inv_0/A is still on tie net spare_i05_low"
needs = [
  "build/flow/results/asap7/ec_thp/base/3_4_spares.odb",
  "build/eco_lost/flow/results/asap7/ec_thp/base/6_final.odb",
  "build/eco_lost/flow/reports/asap7/ec_thp/base/spares_used.txt",
]

[[fault]]
name = "chains_spare_unlisted"
build = "sed -i '/^spare_i18_flop_0/d' build/eco_lost/flow/reports/asap7/ec_thp/base/spares_used.txt"
command = "make eco-lost-check-chains"
says = "FAIL chains: chain 4 holds spare_i18_flop_0"
needs = [
  "build/eco_lost/flow/results/asap7/ec_thp/base/6_final.v",
  "build/eco_lost/flow/reports/asap7/ec_thp/base/spares_used.txt",
]

[[fault]]
name = "scan_spare_unlisted"
build = "sed -i '/^spare_i18_flop_0/d' build/eco_lost/flow/reports/asap7/ec_thp/base/spares_used.txt"
command = "make eco-lost-check-scan"
says = "FAIL scan: the chains hold 4248 flops, the netlist 4247"
needs = [
  "build/eco_lost/flow/results/asap7/ec_thp/base/6_final.v",
  "build/eco_lost/flow/reports/asap7/ec_thp/base/spares_used.txt",
]

# flag bugs planted in the patched copy, each of which the bench must catch
[[fault]]
name = "lost_no_clear"
build = "patch -p1 --quiet -i tests/cases/lost_no_clear.patch"
fails = "bench"

[[fault]]
name = "lost_at_65535"
build = "patch -p1 --quiet -i tests/cases/lost_at_65535.patch"
fails = "bench"

[[fault]]
name = "lost_cleared_by_hresetn"
build = "patch -p1 --quiet -i tests/cases/lost_cleared_by_hresetn.patch"
fails = "bench"
