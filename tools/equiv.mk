# Equivalence of each synthesized level with eqcheck
#
# make equiv                 both levels
# make equiv-rm_part         one level; EQ_NETLIST=FILE checks another netlist,
#                            EQ_REMOVE_PORTS takes outputs that scan stitching drives
#                            off the reference and off the netlist's copy

EQ_DIR ?= build/eqcheck
EQ_WALL_S ?= 3600
EQ_CONSTANTS ?=
EQ_REMOVE_PORTS ?=

rm_part_CLOCKS := clk
olivine_rm_CLOCKS := clk reg_clk tck

.PHONY: equiv $(addprefix equiv-,$(SYNTH_LEVELS))
equiv: $(addprefix equiv-,$(SYNTH_LEVELS))

# eqcheck refuses paths through links and inputs in its working folder, so
# the job runs in the real folder with its inputs one level below.
define eqcheck_level
equiv-$(1): EQ_NETLIST ?= $(SYNTH_DIR)/$(1)/$(1).v
equiv-$(1): $(SYNTH_DIR)/$(1)/$(1).v
	@echo "equivalence of $$(EQ_NETLIST) with the RTL of $(1)"
	rm -rf $(EQ_DIR)/$(1)
	mkdir -p $(EQ_DIR)/$(1)/inputs
	cp $$(EQ_NETLIST) $(EQ_DIR)/$(1)/inputs/$(1).v
	$$(if $$(EQ_REMOVE_PORTS),python3 tools/eq_strip_ports.py $(EQ_DIR)/$(1)/inputs/$(1).v $(1) $$(EQ_REMOVE_PORTS))
	cp -r $(SYNTH_DIR)/$(1)/stages $(EQ_DIR)/$(1)/inputs/stages
	gatesyn ref --top $(1) $$(addprefix --lib ,$$(EQ_LIBS)) $$(addprefix --blackbox ,$$($(1)_BLACKBOXES)) \
	  $$(addprefix -G ,$$($(1)_PARAMS)) $$(addprefix --remove-port ,$$(EQ_REMOVE_PORTS)) --findings $(EQ_DIR)/$(1)/findings.txt \
	  -o $(EQ_DIR)/$(1)/inputs/reference.v $$($(1)_FILES)
	EQ_CONSTANTS="$$(EQ_CONSTANTS)" tools/eqcheck_job.sh $(1) "$$($(1)_CLOCKS)" $(EQ_WALL_S) $$(EQ_LIBS) > $(EQ_DIR)/$(1)/job.yaml
	cd $$$$(realpath $(EQ_DIR)/$(1)) && eqcheck --config job.yaml
	@echo "equivalence of $(1): pass"
endef

# Every Vt, since the layout may swap cells to any of them
EQ_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_,\
  INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) $(KIT_MACRO_LIBS)

$(foreach level,$(SYNTH_LEVELS),$(eval $(call eqcheck_level,$(level))))
