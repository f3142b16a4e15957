# -----------------------------------------------------------------------------
# top_repair.tcl : laypnr settings for the top's repair steps
# -----------------------------------------------------------------------------

# laypnr's repair sharpens the edges of every net into or over a hardened
# block against switching neighbours (RSZ-9972). No limit of the constraints
# asks for it, and at the top it buffers most nets, so it is turned off. The
# setting is kept in the database.
set_signoff_parts -noise_cures 0

# Hold repair pads only the ends that miss its margin. By default it also
# pads ends that meet the margin narrowly: on release 1.1, 750 buffers went
# to ends that met it before any repair (causes-1).
set top_hold_options {-hold_missed_only}
