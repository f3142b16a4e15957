# -----------------------------------------------------------------------------
# top_repair.tcl : laypnr settings for the top's repair steps
# -----------------------------------------------------------------------------

# laypnr's repair sharpens the edges of every net into or over a hardened
# block against switching neighbours (RSZ-9972). No limit of the constraints
# asks for it, and at the top it buffers most nets, so it is turned off. The
# setting is kept in the database.
set_signoff_parts -noise_cures 0
