# laypnr settings of the top's layout, kept in its database from the floorplan on
# Its repairs would buffer nets into and over the slices against crosstalk,
# which no limit asks for: 6,000 buffers at global route, in a south strip that
# then overflowed.
set_signoff_parts -noise_cures 0
