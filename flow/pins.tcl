proc has_prefix {name prefixes} {
  foreach prefix $prefixes {
    if {[string match "${prefix}*" $name]} {
      return 1
    }
  }
  return 0
}
