# cell wrappers

# The RTL clock gate is a latch and an AND, which would map to a plain latch.
# Synthesis takes the kit's ICG in its place, in every copy that slang
# elaborated (clock_gate$ec_thp.u_pipe_gate and so on).
read_verilog $::env(FLOW_SCRIPTS)/clock_gate.v
foreach module [tee -q -s result.string select -list-mod {clock_gate$*}] {
  chtype -map $module clock_gate
}

# The ID's tie cells are instances, which keeps the constant out of the
# logic it feeds, so that a metal change to one bit leaves the rest valid.
read_verilog $::env(FLOW_SCRIPTS)/id_tie.v
foreach module [tee -q -s result.string select -list-mod {id_tie$*}] {
  chtype -map $module id_tie
}

hierarchy -check -top $::env(DESIGN_NAME)
select -assert-mod-count 0 {clock_gate$*}
select -assert-mod-count 0 {id_tie$*}
select -assert-mod-count 1 id_tie
