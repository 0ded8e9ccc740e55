# Top fix stage settings

# Paths that meet setup at the slow corner by less than this, in ps, give up
# hold buffers. The top's own timing reads the banks from their views, and
# flat timing over both levels read up to 16 ps less on these paths (run R11).
set fix_setup_target 50
set fix_setup_corner slow
set fix_max_paths 2000

# Hold slack, in ps, kept behind every buffer taken out, at the fast corner,
# where hold binds: above the layout's hold margin of 20 ps.
set fix_hold_keep 30
set fix_hold_corner fast

# Only the buffers that hold repair added, by their names, are taken out,
# and at most this many.
set fix_buffer_pattern {^hold[0-9]+$}
set fix_max_removals 40
