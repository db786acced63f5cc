# Smiltene-EPS layout settings of the single-port derivative, over those of the 120 MHz grade

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

SRAM_NAME = RM_IHPSG13_1P_256x64_c2_bm_bist
