include = "signoff/ec_thp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/ec_thp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ec_thp/base/6_final.odb"
gds = "build/flow/results/asap7/ec_thp/base/6_final.gds"

# one SDC, which branches on the mode
[[mode]]
name = "func"
sdc = ["constraints/ec_thp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ec_thp.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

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

# release 1.3 targets, the release's own and not the specification's; the
# cell area counts the spare cells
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

# hand-off views, committed from the signed-off layout
[[rebuilt]]
committed = "views/ec_thp.lef"
built = "build/flow/views/ec_thp.lef"

[[rebuilt]]
committed = "views/ec_thp_*.lib"
built = "build/flow/views/ec_thp_*.lib"

# faults of the project's own checks
# A check on the layout waits for its stage, which is up to date in a copy only
# when the result of every stage up to it is there, so each fault needs them.
[[fault]]
name = "clock_slow_leaf"
build = "ODB=build/flow/results/asap7/ec_thp/base/6_final.odb openroad -exit -no_init -no_splash tests/cases/clock_slow_leaf.tcl"
command = "make check-clock"
says = "FAIL clock: slow skew"
needs = [
  "build/flow/results/asap7/ec_thp/base/1_2_yosys.v",
  "build/flow/results/asap7/ec_thp/base/1_synth.odb",
  "build/flow/results/asap7/ec_thp/base/2_floorplan.odb",
  "build/flow/results/asap7/ec_thp/base/3_3_place_gp.odb",
  "build/flow/results/asap7/ec_thp/base/4_cts.odb",
  "build/flow/results/asap7/ec_thp/base/5_1_grt.odb",
  "build/flow/results/asap7/ec_thp/base/5_3_fillcell.odb",
  "build/flow/results/asap7/ec_thp/base/5_route.odb",
  "build/flow/results/asap7/ec_thp/base/6_final.gds",
  "build/flow/results/asap7/ec_thp/base/6_final.odb",
  "build/flow/results/asap7/ec_thp/base/6_final.spef",
]

[[fault]]
name = "clock_weak_sram_gate"
build = "ODB=build/flow/results/asap7/ec_thp/base/6_final.odb openroad -exit -no_init -no_splash tests/cases/clock_weak_sram_gate.tcl"
command = "make check-clock"
says = "FAIL clock: typical clock-pin slew"
needs = [
  "build/flow/results/asap7/ec_thp/base/1_2_yosys.v",
  "build/flow/results/asap7/ec_thp/base/1_synth.odb",
  "build/flow/results/asap7/ec_thp/base/2_floorplan.odb",
  "build/flow/results/asap7/ec_thp/base/3_3_place_gp.odb",
  "build/flow/results/asap7/ec_thp/base/4_cts.odb",
  "build/flow/results/asap7/ec_thp/base/5_1_grt.odb",
  "build/flow/results/asap7/ec_thp/base/5_3_fillcell.odb",
  "build/flow/results/asap7/ec_thp/base/5_route.odb",
  "build/flow/results/asap7/ec_thp/base/6_final.gds",
  "build/flow/results/asap7/ec_thp/base/6_final.odb",
  "build/flow/results/asap7/ec_thp/base/6_final.spef",
]

[[fault]]
name = "layers_m8_detour"
build = "ODB=build/flow/results/asap7/ec_thp/base/6_final.odb openroad -exit -no_init -no_splash tests/cases/layers_m8_detour.tcl"
command = "make check-layers"
says = "FAIL layers: 1 signal nets reach above M7"
needs = [
  "build/flow/results/asap7/ec_thp/base/1_2_yosys.v",
  "build/flow/results/asap7/ec_thp/base/1_synth.odb",
  "build/flow/results/asap7/ec_thp/base/2_floorplan.odb",
  "build/flow/results/asap7/ec_thp/base/3_3_place_gp.odb",
  "build/flow/results/asap7/ec_thp/base/4_cts.odb",
  "build/flow/results/asap7/ec_thp/base/5_1_grt.odb",
  "build/flow/results/asap7/ec_thp/base/5_3_fillcell.odb",
  "build/flow/results/asap7/ec_thp/base/5_route.odb",
  "build/flow/results/asap7/ec_thp/base/6_final.gds",
  "build/flow/results/asap7/ec_thp/base/6_final.odb",
]

[[fault]]
name = "slvt_swap"
build = "ODB=build/flow/results/asap7/ec_thp/base/6_final.odb openroad -exit -no_init -no_splash tests/cases/slvt_swap.tcl"
command = "make check-slvt"
says = "FAIL slvt: SLVT share"
needs = [
  "build/flow/results/asap7/ec_thp/base/1_2_yosys.v",
  "build/flow/results/asap7/ec_thp/base/1_synth.odb",
  "build/flow/results/asap7/ec_thp/base/2_floorplan.odb",
  "build/flow/results/asap7/ec_thp/base/3_3_place_gp.odb",
  "build/flow/results/asap7/ec_thp/base/4_cts.odb",
  "build/flow/results/asap7/ec_thp/base/5_1_grt.odb",
  "build/flow/results/asap7/ec_thp/base/5_3_fillcell.odb",
  "build/flow/results/asap7/ec_thp/base/5_route.odb",
  "build/flow/results/asap7/ec_thp/base/6_final.gds",
  "build/flow/results/asap7/ec_thp/base/6_final.odb",
]

[[fault]]
name = "hold_buffers_over"
build = "ODB=build/flow/results/asap7/ec_thp/base/6_final.odb openroad -exit -no_init -no_splash tests/cases/hold_buffers_over.tcl"
command = "make check-hold-buffers"
says = "FAIL hold buffers: 2600 hold buffers"
needs = [
  "build/flow/results/asap7/ec_thp/base/1_2_yosys.v",
  "build/flow/results/asap7/ec_thp/base/1_synth.odb",
  "build/flow/results/asap7/ec_thp/base/2_floorplan.odb",
  "build/flow/results/asap7/ec_thp/base/3_3_place_gp.odb",
  "build/flow/results/asap7/ec_thp/base/4_cts.odb",
  "build/flow/results/asap7/ec_thp/base/5_1_grt.odb",
  "build/flow/results/asap7/ec_thp/base/5_3_fillcell.odb",
  "build/flow/results/asap7/ec_thp/base/5_route.odb",
  "build/flow/results/asap7/ec_thp/base/6_final.gds",
  "build/flow/results/asap7/ec_thp/base/6_final.odb",
]

[[fault]]
name = "scan_cut_si"
build = "sed -i -f tests/cases/scan_cut_si.sed build/flow/results/asap7/ec_thp/base/6_final.v"
command = "make check-scan"
says = "FAIL scan: 1 of 8 chains broken"
release = true
needs = [
  "build/flow/results/asap7/ec_thp/base/1_2_yosys.v",
  "build/flow/results/asap7/ec_thp/base/1_synth.odb",
  "build/flow/results/asap7/ec_thp/base/2_floorplan.odb",
  "build/flow/results/asap7/ec_thp/base/3_3_place_gp.odb",
  "build/flow/results/asap7/ec_thp/base/4_cts.odb",
  "build/flow/results/asap7/ec_thp/base/5_1_grt.odb",
  "build/flow/results/asap7/ec_thp/base/5_3_fillcell.odb",
  "build/flow/results/asap7/ec_thp/base/5_route.odb",
  "build/flow/results/asap7/ec_thp/base/6_final.gds",
  "build/flow/results/asap7/ec_thp/base/6_final.v",
]

[[fault]]
name = "chains_unbalanced"
build = "tests/cases/chains_unbalanced.sh build/flow/results/asap7/ec_thp/base/6_final.v"
command = "make check-chains"
says = "FAIL chains: the longest clk chain is 40.00% over the mean"
needs = ["build/flow/results/asap7/ec_thp/base/6_final.v"]

[[fault]]
name = "id_tie_swapped"
build = "ODB=build/flow/results/asap7/ec_thp/base/6_final.odb openroad -exit -no_init -no_splash tests/cases/id_tie_swapped.tcl"
command = "make check-id-ties"
says = "FAIL id ties: bit 0 reads 0, the RTL gives 1"
needs = ["build/flow/results/asap7/ec_thp/base/6_final.odb"]

[[fault]]
name = "spares_far_island"
build = "ODB=build/flow/results/asap7/ec_thp/base/6_final.odb openroad -exit -no_init -no_splash tests/cases/spares_far_island.tcl"
command = "make check-spares"
says = "lie over 20 um from every spare cell"
needs = [
  "build/flow/results/asap7/ec_thp/base/3_4_spares.odb",
  "build/flow/results/asap7/ec_thp/base/6_final.odb",
]

[[fault]]
name = "id_tie_apart"
build = "ODB=build/flow/results/asap7/ec_thp/base/6_final.odb openroad -exit -no_init -no_splash tests/cases/id_tie_apart.tcl"
command = "make check-id-ties"
says = "FAIL id ties: the tie cells of bit 7 are"
needs = ["build/flow/results/asap7/ec_thp/base/6_final.odb"]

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

[[fault]]
name = "clip_stop_over_clear"
build = "patch -p1 --quiet -i tests/cases/clip_stop_over_clear.patch"
fails = "bench"

[[fault]]
name = "clip_clear_kept_after_reset"
build = "patch -p1 --quiet -i tests/cases/clip_clear_kept_after_reset.patch"
fails = "bench"

[[fault]]
name = "hresetn_read_answered"
build = "patch -p1 --quiet -i tests/cases/hresetn_read_answered.patch"
fails = "bench"

[[fault]]
name = "unit_config_hold_clip"
build = "patch -p1 --quiet -i tests/cases/unit_config_hold_clip.patch"
command = "make check-unit"
says = "hold_clip_clear changed"

[[fault]]
name = "4state_no_clip_count_reset"
build = "patch -p1 --quiet -i tests/cases/4state_no_clip_count_reset.patch"
command = "make check-4state"
says = "CLIP_COUNT is 0000xxxx"

[[fault]]
name = "4state_no_dac_sample_reset"
build = "patch -p1 --quiet -i tests/cases/4state_no_dac_sample_reset.patch"
command = "make check-4state"
says = "output samples X, Z or off their reset value"

[[fault]]
name = "unit_history_reset"
build = "patch -p1 --quiet -i tests/cases/unit_history_reset.patch"
command = "make check-unit"
says = "FAIL unit history_reset: 36 SRAM writes"

[[fault]]
name = "unit_readback_capture"
build = "patch -p1 --quiet -i tests/cases/unit_readback_capture.patch"
command = "make check-unit"
says = "FAIL unit readback_capture: 240 of 240 reads captured other than once"

[[fault]]
name = "unit_config_hold"
build = "patch -p1 --quiet -i tests/cases/unit_config_hold.patch"
command = "make check-unit"
says = "FAIL unit config_hold: hold changed"

[[fault]]
name = "unit_sram_read_gate"
build = "patch -p1 --quiet -i tests/cases/unit_sram_read_gate.patch"
command = "make check-unit"
says = "FAIL unit sram_read_gate: rclk rose 1181 times in cycles with read_enable low"

[[fault]]
name = "floorplan_tall_die"
build = "ODB=build/flow/results/asap7/ec_thp/base/2_floorplan.odb openroad -exit -no_init -no_splash tests/cases/floorplan_tall_die.tcl"
command = "make check-floorplan"
says = "is not 4:3"
needs = [
  "build/flow/results/asap7/ec_thp/base/1_2_yosys.v",
  "build/flow/results/asap7/ec_thp/base/1_synth.odb",
  "build/flow/results/asap7/ec_thp/base/2_floorplan.odb",
  "build/flow/results/asap7/ec_thp/base/3_3_place_gp.odb",
]

[[fault]]
name = "views_renamed_pin"
build = "sed -i -f tests/cases/views_renamed_pin.sed build/flow/views/ec_thp_ss.lib"
command = "make check-views"
says = "FAIL views: hreadyout is a pin of the LEF but not of the SS Liberty"
needs = [
  "build/flow/results/asap7/ec_thp/base/6_final.odb",
  "build/flow/results/asap7/ec_thp/base/6_final.spef",
  "build/flow/views/ec_thp.gds",
  "build/flow/views/ec_thp.v",
]

[[fault]]
name = "views_optimistic_setup"
build = "LIB=build/flow/views/ec_thp_ss.lib openroad -exit -no_init -no_splash tests/cases/views_optimistic_setup.tcl"
command = "make check-views"
says = "FAIL views: pcs_sym[0] setup rise at the slow corner"
needs = [
  "build/flow/results/asap7/ec_thp/base/6_final.odb",
  "build/flow/results/asap7/ec_thp/base/6_final.spef",
  "build/flow/views/ec_thp.gds",
  "build/flow/views/ec_thp.v",
]
