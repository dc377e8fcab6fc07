# Slang gives the black-boxed partition instances the partition's local parameters, and OpenSTA cannot read a
# parameterized instance in the netlist, so they are removed here.
set cells [tee -q -s result.string dump t:ltm_pipe]
foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
  setparam -unset $name t:ltm_pipe
}
