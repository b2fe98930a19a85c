# Planted faults of release 2.2 of the square derivative at 150 MHz
