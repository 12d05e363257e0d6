# Black-box instances lose their parameters

# The front end gives a black-box instance the module's genvars as
# parameters, which the timer's netlist reader can't take, and a hardened
# block has none.
foreach box [env_var_or_empty SYNTH_BLACKBOXES] {
  foreach cell [tee -q -s result.string select -list t:$box] {
    set listing [tee -q -s result.string dump $cell]
    foreach {- name} [regexp -all -inline -line {^\s+parameter\s+\\?(\S+)} $listing] {
      setparam -unset $name $cell
    }
  }
}
