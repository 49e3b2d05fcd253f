# Top synthesis fixes

# The top holds logically equal registers on purpose (the reset tree, the
# configuration copies beside each partition, the ready enables). Mark them
# kept, or synthesis merges each group into one register.
foreach module $::env(SYNTH_KEEP_REGISTERS) {
  setattr -set keep 1 "$module\$*/c:\$driver\$*"
}

# yosys-slang gives each black-box partition instance the partition's
# localparams as parameters, which the netlist readers of OpenROAD refuse.
# Drop them: the partitions take no parameter override.
foreach module $::env(SYNTH_BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach name [lsort -unique [regexp -all -inline -line {^\s+parameter \\(\S+)} $dump]] {
    if {![string match {*parameter*} $name]} {
      setparam -unset $name t:$module
    }
  }
}
