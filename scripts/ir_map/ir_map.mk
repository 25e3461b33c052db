# ----------------------------------------------------------------------------
# ir_map.mk: static IR drop maps and peaks of each rail
# ----------------------------------------------------------------------------

include scripts/sources.mk

# Maps of TOP, its flat solve and the partition's own solve at the top's
# release grade
IR_MAP_GRADE        = $(call release_grade,$(TOP))
IR_MAP_OUT         ?= $(call top_results,ir_maps)
IR_MAP_TOP_DEF     ?= $(BUILD)/$(TOP)/final.def
IR_MAP_PART_DEF    ?= $(BUILD)/vgm_part/final.def
IR_MAP_FLAT_DIR    ?= $(FLAT_IR_OUT)
IR_MAP_TOP_DIR     ?= $(call signoff_out,$(TOP),$(IR_MAP_GRADE))/ir
IR_MAP_PART_DIR    ?= $(call signoff_out,vgm_part,$(IR_MAP_GRADE))/ir
IR_MAP_PYTHON      ?= python3

# Tile side and peak radius (um), peak margin over the ring median (mV)
IR_MAP_TOP_TILE    ?= 10
IR_MAP_TOP_RADIUS  ?= 100
IR_MAP_TOP_MARGIN  ?= 0.02
IR_MAP_PART_TILE   ?= 5
IR_MAP_PART_RADIUS ?= 50
IR_MAP_PART_MARGIN ?= 0.005
IR_MAP_PEAKS       ?= 10

IR_MAP_CASES        = $(IR_MAP_OUT)/cases

IR_MAP = OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 $(IR_MAP_PYTHON) scripts/ir_map/ir_map.py \
         --lef $(SRAM_LEFS) $(filter-out $(SRAM_LEFS),$(call top_sram_lefs,$(TOP))) --peaks $(IR_MAP_PEAKS)
IR_MAP_TOP  = --def $(IR_MAP_TOP_DEF) --part-def $(IR_MAP_PART_DEF) --instance-prefix '$(PREFIX_$(TOP))' \
              --tile $(IR_MAP_TOP_TILE) --radius $(IR_MAP_TOP_RADIUS) --margin $(IR_MAP_TOP_MARGIN)
IR_MAP_PART = --def $(IR_MAP_PART_DEF) \
              --tile $(IR_MAP_PART_TILE) --radius $(IR_MAP_PART_RADIUS) --margin $(IR_MAP_PART_MARGIN)

.PHONY: ir-maps ir-maps-flat ir-maps-top ir-maps-vgm_part ir-maps-cases

# ----------------------------------------------------------------------------
# Maps of the current solves
# ----------------------------------------------------------------------------

ir-maps: ir-maps-flat ir-maps-top ir-maps-vgm_part

# The flat solve adds probe instances on the partitions' supply pins. They
# draw no current and are no cells of the layout, so they are left out.
ir-maps-flat: check-top-name
	rm -rf $(IR_MAP_OUT)/flat
	$(IR_MAP) $(IR_MAP_TOP) --flat --ignore flat_ir_probe_ --taps $(IR_MAP_FLAT_DIR)/taps.tsv \
	  --vdd $(IR_MAP_FLAT_DIR)/VDD.voltage.csv --vss $(IR_MAP_FLAT_DIR)/VSS.voltage.csv \
	  --case "flat x1.25" --out $(IR_MAP_OUT)/flat

ir-maps-top: check-top-name
	rm -rf $(IR_MAP_OUT)/$(TOP)
	$(IR_MAP) $(IR_MAP_TOP) --vdd $(IR_MAP_TOP_DIR)/VDD.voltage.csv --vss $(IR_MAP_TOP_DIR)/VSS.voltage.csv \
	  --case "own run at virus power" --out $(IR_MAP_OUT)/$(TOP)

ir-maps-vgm_part: check-top-name
	rm -rf $(IR_MAP_OUT)/vgm_part
	$(IR_MAP) $(IR_MAP_PART) --vdd $(IR_MAP_PART_DIR)/VDD.voltage.csv --vss $(IR_MAP_PART_DIR)/VSS.voltage.csv \
	  --case "own run at virus power" --out $(IR_MAP_OUT)/vgm_part

# ----------------------------------------------------------------------------
# The maps on bad inputs
# ----------------------------------------------------------------------------

# Each case spoils the VSS file of the top's own solve. The untouched pair
# must pass first, so every failure below comes from its edit.
IR_MAP_SPOIL = $(IR_MAP_PYTHON) $(CHECK_CASES)/ir_map/spoil.py $(IR_MAP_TOP_DIR)/VSS.voltage.csv

# $(1) is the case, $(2) the VSS file given to the map
define ir_map_case
	! $(IR_MAP) $(IR_MAP_TOP) --vdd $(IR_MAP_TOP_DIR)/VDD.voltage.csv --vss $(2) \
	  --case $(1) --out $(IR_MAP_CASES)/$(1)/maps > $(IR_MAP_CASES)/$(1).log
endef

ir-maps-cases: check-top-name
	rm -rf $(IR_MAP_CASES)
	mkdir -p $(IR_MAP_CASES)
	$(IR_MAP) $(IR_MAP_TOP) --vdd $(IR_MAP_TOP_DIR)/VDD.voltage.csv --vss $(IR_MAP_TOP_DIR)/VSS.voltage.csv \
	  --case good --out $(IR_MAP_CASES)/good > $(IR_MAP_CASES)/good.log
	$(call ir_map_case,missing,$(IR_MAP_CASES)/missing/VSS.voltage.csv)
	grep '^FAIL ir_map: .*/missing/VSS.voltage.csv: missing$$' $(IR_MAP_CASES)/missing.log
	$(IR_MAP_SPOIL) $(IR_MAP_CASES)/empty/VSS.voltage.csv --mode empty
	$(call ir_map_case,empty,$(IR_MAP_CASES)/empty/VSS.voltage.csv)
	grep '^FAIL ir_map: .*/empty/VSS.voltage.csv: empty$$' $(IR_MAP_CASES)/empty.log
	$(IR_MAP_SPOIL) $(IR_MAP_CASES)/truncate/VSS.voltage.csv --mode truncate --line 5000
	$(call ir_map_case,truncate,$(IR_MAP_CASES)/truncate/VSS.voltage.csv)
	grep '^FAIL ir_map: .*: last line is cut off' $(IR_MAP_CASES)/truncate.log
	$(IR_MAP_SPOIL) $(IR_MAP_CASES)/drop_tail/VSS.voltage.csv --mode drop_tail --line 5000
	$(call ir_map_case,drop_tail,$(IR_MAP_CASES)/drop_tail/VSS.voltage.csv)
	grep '^FAIL ir_map: .*: [0-9]* of [0-9]* layout instances have no row' $(IR_MAP_CASES)/drop_tail.log
	$(IR_MAP_SPOIL) $(IR_MAP_CASES)/text_voltage/VSS.voltage.csv --mode text_voltage --line 5000
	$(call ir_map_case,text_voltage,$(IR_MAP_CASES)/text_voltage/VSS.voltage.csv)
	grep "^FAIL ir_map: .*: line 5000: Voltage '[^']*' is not a number" $(IR_MAP_CASES)/text_voltage.log
	$(IR_MAP_SPOIL) $(IR_MAP_CASES)/stranger/VSS.voltage.csv --mode stranger --line 5000
	$(call ir_map_case,stranger,$(IR_MAP_CASES)/stranger/VSS.voltage.csv)
	grep '^FAIL ir_map: .*: 1 instances are not in the layout, such as u_not_in_layout' $(IR_MAP_CASES)/stranger.log
	@echo "IR maps failed on every bad input"
