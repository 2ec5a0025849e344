# ---------------------------------------------------------------------------
# clock_checks_tight.sdc : functional constraints with a clock slew limit
# ---------------------------------------------------------------------------
source constraints/appleby_maps_func.sdc

# Far below what any clock tree on this kit reaches, so the check must fail.
set_max_transition 0.05 -clock_path [all_clocks]
