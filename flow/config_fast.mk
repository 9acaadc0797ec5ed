include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# PLACEMENT
# At the base's 0.62 the write-buffer datapath below the tail channel and the SRAM pin edges left one to
# eight gcell edges over the global router's adjusted capacity at 888 ps. At 0.55 none is left after the
# repairs, and the wider spread also gave the repairs more room (runs/speed_grade.rst).
export PLACE_DENSITY = 0.55

# CLOCK TREE AND REPAIR
# Setup repair after the tree aims 25 ps past zero, against the base's 15: at 888 ps the placement estimate
# read 16 to 22 ps better than the first global route, where the base lost about 10 ps.
export SETUP_SLACK_MARGIN = 25
