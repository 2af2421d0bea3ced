# Induction proof that saturating_counter meets its specification (saturating_counter_check.sv):
# from reset, the counter equals the shadow register of the specification in every cycle.
# Run from the repository's root:
#   yosys -c tests/formal/saturating_counter.tcl
# COUNTER_SOURCE names the counter's source (rtl/saturating_counter.sv unless set), so that the
# proof can be seen to fail on a damaged copy. The proof fails unless sat reports success.
yosys -import
set source rtl/saturating_counter.sv
if {[info exists ::env(COUNTER_SOURCE)] && $::env(COUNTER_SOURCE) ne ""} {
    set source $::env(COUNTER_SOURCE)
}
read_slang $source tests/formal/saturating_counter_check.sv --top saturating_counter_check
prep -top saturating_counter_check
flatten
async2sync
dffunmap
# The harness's assertion must be there: without one, sat would prove nothing.
select -assert-min 1 t:\$assert t:\$check
sat -tempinduct -prove-asserts -set-init-zero -verify -show-inputs
puts "saturating_counter: proof PASS ($source)"
