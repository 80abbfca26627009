# Fault case of check-feature-delay: bit 9 of the stage comparison is left
# out, as sign-off's mutant 17 of the partition does
s/wire       stage1_open = |(feature_delay\[0 +: PIXEL\] ^ feature_delay\[PIXEL +: PIXEL\]);/wire       stage1_open = |((feature_delay[0 +: PIXEL] ^ feature_delay[PIXEL +: PIXEL]) \& ~(64'd1 << 9));/
