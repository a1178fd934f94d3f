# Register preservation

# The sign-off rtl check pairs each register of the netlist with one of the
# RTL. Recoded state machines and merged equal registers leave RTL registers
# without a partner, so every register keeps its encoding and its own
# flip-flop. ORFS sources this file in its canonicalize step.

# List the registers' output wires, from a copy turned into flip-flops
design -save canonical
yosys proc
set registers [tee -q -s result.string select -list {t:$dff} {t:$adff} {%u} \
  {t:$dffsr} {%u} {t:$aldff} {%u} {%co:+[Q]} {w:*} {%i}]
design -load canonical

# Keep their state encoding
# Yosys 0.69 crashes in fsm_extract on a state register whose flip-flop
# carries keep, so this step must stay with the next one.
foreach register [split [string trim $registers] "\n"] {
  setattr -set fsm_encoding {"none"} $register
}

# Keep equal registers apart
# keep on a process passes to the flip-flops that proc makes from it. It
# also keeps the few registers whose loads synthesis later removes.
setattr -set keep 1 {p:*}
