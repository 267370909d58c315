# Settings of the rectangular derivative's own floorplan
#
# The rectangle's floorplan, buffer, pin and spare scripts read these after the
# top's settings (flow/top/setup.tcl), whose lane margins, band, routing, grid,
# scan and repair settings it keeps. doc/plan.rst, section "Rectangular
# derivative", derives every figure here.

# Outline
# The die is as high as the L, and as wide as the site's area allows.
set die_area_limit 200000.0
set aspect_limit 1.3

# Output buffers
# Four facing pairs in two rows east of the lanes. Each row stands
# buffer_band_gap off the band, so that the region between the rows, at the
# band's level, holds the reorder and the streamer. The east pair of each row is
# flush with the core's east edge, the west pair stands off the lanes by the
# lane edge margin, and the rest of the strip's width lies between the pairs.
set buffer_band_gap 10.0

# Pins
# The output stream sits on the east edge, centred on the band, at this many M4
# tracks apart.
set east_pin_tracks 10

# Spare cells
# Islands of the generic mix on a square grid, and more around the control
# logic, placed before global placement and held there. The pitch is the one
# that brought the L's top to between 1% and 2% of its standard-cell area.
set spare_pitch 70.0
set spare_control {u_regs u_dist u_order u_reorder}
set spare_control_islands 2
set spare_control_radius 6.0

# Hold repair after routing
# The route stage repairs hold with both corners in one session, and there it
# read the input port paths into the distributor some 9 ps better than a
# session with the fast corner alone. The hold stage (flow/rect/hold.tcl)
# buffers every functional endpoint under this margin, with the fast corner
# alone: the sign-off read the two worst of those paths 3.6 and 4.3 ps below
# that session, so 12 ps leaves about as much as the L tops keep at sign-off.
# The buffer is the one that the route stage's hold repair uses most.
set rect_hold_margin 12.0
set rect_hold_buffer BUFx2_ASAP7_75t_R
set rect_hold_passes 4
