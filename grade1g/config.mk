# the layout settings of the 1 GHz grade: those of the 900 MHz grade, with the changes below,
# each with the report that asked for it
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk
