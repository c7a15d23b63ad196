# Antenna repair with margin

# Repair nets within 30% of the antenna limit as well. Detailed routing checks the antennas again,
# and each round of repair there costs a pin access and a route of its own (about 18 minutes on the
# full block, three rounds on version 2).
repair_antennas -iterations 5 -ratio_margin 30
check_antennas
