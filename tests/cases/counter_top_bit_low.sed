s/assign value\[SEGMENT_W\*k +: SEGMENT_W\] = part;/assign value[SEGMENT_W*k +: SEGMENT_W] = part \& ~{k == SEGMENTS - 1, {(SEGMENT_W - 1){1'b0}}};/
