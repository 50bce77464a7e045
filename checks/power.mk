POWER_SIGNOFF ?= build/signoff
power_kit_lef := $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

.PHONY: power-split

# the split reads the four sign-off runs of the layout in the build
power-split:
	python3 checks/power_split.py --signoff $(POWER_SIGNOFF) --kit-lef $(power_kit_lef) --out build/power_split.txt
