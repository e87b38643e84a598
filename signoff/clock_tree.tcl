# clock tree targets for release 1.2 (Specification, Clocks): the mean clock arrival over every
# register of each clock, at the slow corner in functional mode on extracted parasitics, in ns
set clock_insertion_limit_ns {
  clk_evt 2.40
  clk_link 1.14
}
