# ==============================================================================
# provision.mk
# Bench run of lawful provisionings that must drop nothing
# ==============================================================================

ifeq ($(SCAN_BUILD),)
$(error tests/provision/provision.mk needs tools/verify.mk included first)
endif

PROVISION_DIR = $(BUILD_DIR)/tests/provision

.PHONY: provision-check

# Four inputs provisioned by the rule of the interface specification,
# section 7.1, each of which must drop no unit
provision-check:
	SIM_BUILD="$(SCAN_BUILD)" WORK_DIR=$(PROVISION_DIR) tests/provision/run_provision.sh
