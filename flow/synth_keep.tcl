# units keep their hierarchy, so cells and area can be counted by unit and lanes are not merged
# the frontend names each instance's module after its path, hence the patterns
foreach unit $::env(SYNTH_UNITS) {
  setattr -mod -set keep_hierarchy 1 "$unit\$*"
}
