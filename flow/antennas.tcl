# ANTENNAS
# A second repair with a 30% ratio margin, so that rerouted nets keep clear
# of the limit.
repair_antennas -ratio_margin 30
check_antennas
