# The flow's settings as make reads them for one configuration, written as
# shell assignments for the checks of the placed design. The settings file is
# included as the flow includes it, so that a value that a configuration
# overrides is read the way the flow reads it.
CONFIG_MK ?= flow/config.mk
SETTINGS_PRINTED ?= DIE_AREA CORE_AREA MACRO_KEEPOUT MIN_ROUTING_LAYER MAX_ROUTING_LAYER

.DEFAULT_GOAL := print
include $(CONFIG_MK)

setting = $(strip $($(1)))
$(foreach name,$(SETTINGS_PRINTED),$(if $(call setting,$(name)),,$(error $(name) is not set by $(CONFIG_MK))))
$(foreach name,$(SETTINGS_PRINTED),$(if $(findstring ',$(call setting,$(name))),$(error $(name) holds a quote)))

.PHONY: print
print:
	@$(foreach name,$(SETTINGS_PRINTED),echo "export $(name)='$(call setting,$(name))'";)
