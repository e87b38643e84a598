# scan flops go in before the power grid, since scan_replace stops on IHP once the grid exists
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# the timer drops the swapped registers' pins from every exception, which would leave each one as
# wide as the clock or port on its other side: take them out and apply the crossings again
foreach object [concat [all_clocks] [get_ports {rst_evt_n rst_link_n}]] {
  sta::unset_path_exceptions -from $object
  sta::unset_path_exceptions -to $object
}
source $::env(CEB_CONSTRAINTS)/ceb_crossings.sdc
