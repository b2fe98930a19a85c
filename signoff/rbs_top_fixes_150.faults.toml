# Planted faults of release 1.6 on the 3:2 die at 150 MHz
