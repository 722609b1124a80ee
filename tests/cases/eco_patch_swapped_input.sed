# Case for make eco-check-patch: bit 3 of the clip count takes scan_en in
# place of its adder output, so the final netlist no longer matches the
# patched synthesis.
/\\u_cancel\.clip_count\[3\]\$_SDFF_PN0_ /,/;/ s/\.D([^)]*)/.D(scan_en)/
