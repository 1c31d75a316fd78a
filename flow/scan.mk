# Scan chains: stitching checks and the shift simulation
