include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
