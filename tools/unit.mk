# Unit benches in Poppy
#
# make unit            the partition bench at 8 and 4 lanes, and the top's smoke bench

UNIT_DIR ?= build/unit
UNIT_RM_PART_FILES ?= tb/unit/rm_part_unit.f

# Pass on exit 0 with BENCH PASS as the last line
define unit_run
@mkdir -p $(UNIT_DIR)
@echo "unit bench $(1)"
@poppy sim -f $(2) --top $(3) $(4) --seed 1 --threads 2 --build-threads 2 > $(UNIT_DIR)/$(1).log 2>&1 \
  && tail -n 1 $(UNIT_DIR)/$(1).log | grep -qx 'BENCH PASS' \
  && { grep -E '[0-9]+ passed, [0-9]+ failed' $(UNIT_DIR)/$(1).log | tail -n 1; echo "unit bench $(1): pass"; } \
  || { tail -n 20 $(UNIT_DIR)/$(1).log; echo "unit bench $(1): FAIL, see $(UNIT_DIR)/$(1).log"; exit 1; }
endef

.PHONY: unit unit-rm_part-lanes8 unit-rm_part-lanes4 unit-smoke
unit: unit-rm_part-lanes8 unit-rm_part-lanes4 unit-smoke

unit-rm_part-lanes8:
	$(call unit_run,rm_part_lanes8,$(UNIT_RM_PART_FILES),rm_part_tb,-G LANES=8)

unit-rm_part-lanes4:
	$(call unit_run,rm_part_lanes4,$(UNIT_RM_PART_FILES),rm_part_tb,-G LANES=4)

unit-smoke:
	$(call unit_run,olivine_rm_smoke,tb/unit/olivine_rm_smoke.f,olivine_rm_smoke_tb,)
