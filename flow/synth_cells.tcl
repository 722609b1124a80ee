# cell wrappers

# The RTL clock gate is a latch and an AND, which would map to a plain latch.
# Synthesis takes the kit's ICG in its place, in every copy that slang
# elaborated (clock_gate$ec_thp.u_pipe_gate and so on).
read_verilog $::env(FLOW_SCRIPTS)/clock_gate.v
foreach module [tee -q -s result.string select -list-mod {clock_gate$*}] {
  chtype -map $module clock_gate
}
hierarchy -check -top $::env(DESIGN_NAME)
select -assert-mod-count 0 {clock_gate$*}
