# units keep their hierarchy, so cells and area can be counted by unit and lanes are not merged
# the frontend names each instance's module after its path, hence the patterns
foreach unit $::env(SYNTH_UNITS) {
  setattr -mod -set keep_hierarchy 1 "$unit\$*"
}

# processes without ROMs, and constant selects as multiplexers
# A case of constants becomes a ROM, and so does a constant indexed by a register (the rank's inverted index
# bits). Synthesis then folds the register into the ROM's read port and builds a new one without a name.
yosys proc -norom
bmuxmap
