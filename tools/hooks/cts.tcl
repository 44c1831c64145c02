# ==============================================================
# cts.tcl  Tree builder options of laypnr
# ==============================================================

# Without a skew bound laypnr's tree builder spends skew on timing, and
# the port registers then drift from the mean arrival that the port
# budgets count from. The sink slew is held below the 60 ps clock-pin
# limit at TT with the slow corner's margin.
lappend clock_tree_options -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew
