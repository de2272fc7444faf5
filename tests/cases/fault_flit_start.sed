# Deskew: the flit start test reads seven bits of the first byte against 8'hFE
s/assign flit_start = (lane_word\[7:0\] != 8'hFE)/assign flit_start = (lane_word[7:1] != 8'hFE)/
