# The builder spends skew on timing unless a bound is given.
lappend tree_options -max_skew $::env(SLICE_CLOCK_MAX_SKEW) -max_slew $::env(SLICE_CLOCK_MAX_SLEW)
