# POWER
# Partition M6 strap pins and top M8 straps share this pitch, alternating VSS and VDD every half pitch.
set strap_pitch 5.4
set m6_strap_width 0.288

# TOP CHANNELS
# 44 rows; with a bank height of 16 rows modulo 20, banks stacked across the channel keep the strap pitch.
set partition_channel 11.88
