# the swap stage's settings on the base: those of its layout, with the RVT views read
include $(dir $(lastword $(MAKEFILE_LIST)))config_1g.mk

export ASAP7_USE_VT = LVT SLVT RVT
export SS_AGED_LIB_FILES = $(KIT_SS_AGED_LVT_LIBS) $(KIT_SS_AGED_SLVT_LIBS) $(KIT_SS_AGED_RVT_LIBS) $(KIT_MACRO_LIBS)
export FF_LIB_FILES = $(KIT_FF_LVT_LIBS) $(KIT_FF_SLVT_LIBS) $(KIT_FF_RVT_LIBS) $(KIT_MACRO_LIBS)
