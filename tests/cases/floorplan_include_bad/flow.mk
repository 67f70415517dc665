# a flow configuration whose top routing layer comes from an included file, as a grade's does
include $(dir $(lastword $(MAKEFILE_LIST)))layers.mk
export MIN_ROUTING_LAYER = M2
