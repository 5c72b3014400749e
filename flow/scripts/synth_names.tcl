# REGISTER NAMES
# Case statements and constant selections stay multiplexers, and small arrays become registers, before
# synthesis proper. Its memory passes would otherwise merge a register into a ROM or array read port and
# rebuild it under a generated name, often on the other side of the ROM, so that it no longer matches a
# register of the RTL.
yosys proc -norom
yosys memory -nordff
yosys bmuxmap
yosys opt_clean -purge

# BLACK BOXES
# slang writes the partition's default FMA_UNITS onto every black-box instance, which the netlist readers
# reject. The hardened partition has no parameters.
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    yosys setparam -unset FMA_UNITS t:$module
  }
}

# STATE ENCODING
# State registers keep the RTL's encoding. Yosys would recode them to one-hot under the RTL's names, and
# equivalence by register name then pairs bits that mean different things.
yosys setattr -set fsm_encoding {"none"} w:*
