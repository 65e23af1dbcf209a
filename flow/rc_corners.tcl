# RC corners

# Scale the nominal extraction
# The kit's extraction rules hold one corner, so maximum and minimum RC are the nominal extraction with resistance
# and capacitance scaled by a spread that the project assumes. The ECO stage closes timing at them, and the hand-off
# ships them.
set rc_max {1.1 1.1}
set rc_min {0.9 0.9}
