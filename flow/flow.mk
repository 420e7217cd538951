# ============================================================================
# flow.mk : layout stages of frag_reasm through the stock flow
# ============================================================================

LAYOUT_SOURCE := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
LAYOUT_ROOT   := $(patsubst %/,%,$(dir $(LAYOUT_SOURCE)))

# The tool settings, OPENROAD_EXE among them, come from tools/tools.mk.
ifeq ($(filter %tools/tools.mk,$(MAKEFILE_LIST)),)
-include $(LAYOUT_ROOT)/tools/tools.mk
endif

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
KIT_DIR            ?= build/kit
SYNTH_DIR          ?= build/synth
PYTHON             ?= python3
OPENROAD           ?= openroad

LAYOUT_WORK        ?= $(LAYOUT_ROOT)/build/flow
LAYOUT_NETLIST     ?= $(abspath $(SYNTH_DIR))/frag_reasm.v
LAYOUT_CONSTRAINTS ?= $(abspath $(SYNTH_DIR))/frag_reasm.sdc
LAYOUT_THREADS     ?= $(or $(THREADS),4)

LAYOUT_RESULTS     := $(LAYOUT_WORK)/results/sky130hd/frag_reasm/base
LAYOUT_SRAM        := sky130_sram_2kbyte_1rw1r_32x512_8
LAYOUT_VIEWS       := $(KIT_DIR)/$(LAYOUT_SRAM)_TT_1p8V_25C.lib $(KIT_DIR)/$(LAYOUT_SRAM).lef
LAYOUT_LEFS        := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
                      $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
                      $(abspath $(KIT_DIR))/$(LAYOUT_SRAM).lef

LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(LAYOUT_SOURCE)/config.mk \
              WORK_HOME=$(LAYOUT_WORK) \
              OPENROAD_EXE=$(OPENROAD_EXE) \
              SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) \
              BLOCK_SDC=$(LAYOUT_CONSTRAINTS) \
              KIT_DIR=$(abspath $(KIT_DIR)) \
              NUM_CORES=$(LAYOUT_THREADS)

# The imported netlist would be copied again by every call without these.
LAYOUT_KEEP = -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

LAYOUT_COMMON    := $(addprefix $(LAYOUT_SOURCE)/,config.mk layout.sdc)
LAYOUT_FLOORPLAN := $(addprefix $(LAYOUT_SOURCE)/,io_pins.tcl macro_place.tcl tapcell.tcl pdn.tcl scan_replace.tcl)
LAYOUT_PLACE     := $(addprefix $(LAYOUT_SOURCE)/,spare_cells.tcl scan_stitch.tcl capture_place.tcl padding.tcl channel_clear.tcl)
LAYOUT_CTS       := $(addprefix $(LAYOUT_SOURCE)/,clock_tree.tcl padding.tcl post_cts.tcl)
LAYOUT_ROUTE     := $(addprefix $(LAYOUT_SOURCE)/,global_route.tcl antenna.tcl route_repair.tcl via_resistance.tcl)

.PHONY: floorplan place cts route final views layout-check layout-image layout-timing layout-clean

floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb
place:     $(LAYOUT_RESULTS)/3_place.odb
cts:       $(LAYOUT_RESULTS)/4_cts.odb
route:     $(LAYOUT_RESULTS)/5_route.odb
final:     $(LAYOUT_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(LAYOUT_VIEWS) &: $(LAYOUT_SOURCE)/make_sram_views.py
	$(PYTHON) $< --out $(KIT_DIR)

# Synthesis writes the netlist and its constraints under their relative
# names (tools/tools.mk), so that make final runs it first on a clean build.
ifneq ($(abspath $(SYNTH_NETLIST)),$(SYNTH_NETLIST))
$(LAYOUT_NETLIST) $(LAYOUT_CONSTRAINTS): $(SYNTH_NETLIST) ;
endif

$(LAYOUT_RESULTS)/1_synth.odb: $(LAYOUT_NETLIST) $(LAYOUT_CONSTRAINTS) $(LAYOUT_VIEWS) $(LAYOUT_COMMON)
	@test -n "$(OPENROAD_EXE)" || { echo "flow.mk: OPENROAD_EXE is not set, see tools/tools.mk"; exit 1; }
	$(LAYOUT_MAKE) synth

$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_RESULTS)/1_synth.odb $(LAYOUT_FLOORPLAN)
	$(LAYOUT_MAKE) $(LAYOUT_KEEP) do-floorplan
	$(LAYOUT_MAKE) $(LAYOUT_KEEP) 2_floorplan.odb.def

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/2_floorplan.odb $(LAYOUT_PLACE)
	$(LAYOUT_MAKE) $(LAYOUT_KEEP) do-place
	$(LAYOUT_MAKE) $(LAYOUT_KEEP) 3_place.odb.def

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_CTS)
	$(LAYOUT_MAKE) $(LAYOUT_KEEP) do-cts
	$(LAYOUT_MAKE) $(LAYOUT_KEEP) 4_cts.odb.def

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_ROUTE)
	$(LAYOUT_MAKE) $(LAYOUT_KEEP) do-route
	$(LAYOUT_MAKE) $(LAYOUT_KEEP) 5_1_grt.odb.def 5_route.odb.def

$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/5_route.odb
	$(LAYOUT_MAKE) $(LAYOUT_KEEP) do-finish
	$(LAYOUT_MAKE) $(LAYOUT_KEEP) do-gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each revision's views are written from its routed results as they stand,
# so make views starts no layout stage. The routed database stands for the
# results in the prerequisites, because the base GDS has a rule of its own
# that would rerun the flow.
VIEWS_DIR       ?= $(LAYOUT_ROOT)/build/views
VIEWS_WORK      := $(LAYOUT_WORK)/views
VIEW_REVISIONS  := frag_reasm frag_reasm_eco
VIEW_CORNERS    := ss tt ff
VIEW_MODES      := func shift

ECO_RESULTS     ?= $(LAYOUT_WORK)/results/sky130hd/frag_reasm/eco
ECO_CONSTRAINTS ?= $(VIEWS_WORK)/eco_constraints

VIEW_RESULTS_frag_reasm         := $(LAYOUT_RESULTS)
VIEW_RESULTS_frag_reasm_eco     := $(ECO_RESULTS)
VIEW_CONSTRAINTS_frag_reasm     := $(LAYOUT_ROOT)/constraints
VIEW_CONSTRAINTS_frag_reasm_eco := $(ECO_CONSTRAINTS)

VIEW_CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEW_RC_RULES  := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
VIEW_SRAM_LIB  := $(abspath $(KIT_DIR))/$(LAYOUT_SRAM)_TT_1p8V_25C.lib

VIEW_LIB_ss    := $(VIEW_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
VIEW_LIB_tt    := $(VIEW_CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib
VIEW_LIB_ff    := $(VIEW_CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
VIEW_RULES_ss  := $(VIEW_RC_RULES).max.calibre
VIEW_RULES_tt  := $(VIEW_RC_RULES).nom.calibre
VIEW_RULES_ff  := $(VIEW_RC_RULES).min.calibre

VIEW_PHYSICAL  := sky130_fd_sc_hd__tapvpwrvgnd_1 \
                  $(foreach size,1 2 4 8,sky130_fd_sc_hd__fill_$(size)) \
                  $(foreach size,3 4 6 8 12,sky130_fd_sc_hd__decap_$(size))

# The timing models are of mode func, which holds scan_en at 0.
VIEW_UNTIMED   := scan_en

VIEW_CELL_LEF  := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

KLAYOUT        ?= klayout
VIEW_TIMER     ?= /usr/bin/time

view_files = $(addprefix $(VIEWS_DIR)/$(1)/frag_reasm,.gds .lef .v _spares.csv \
               $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
               $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

# One session of the router on revision $(1): step $(2), log $(3) and
# libraries $(4), after the step's own variables.
view_session = VIEW_STEP=$(2) VIEW_ODB=$(VIEW_RESULTS_$(1))/6_final.odb VIEW_DIR=$(VIEWS_DIR)/$(1) \
               VIEW_LIBS="$(4)" VIEW_PHYSICAL_CELLS="$(VIEW_PHYSICAL)" \
               $(VIEW_TIMER) -f '$(1) $(3): %e s, %M kB' -o $(VIEWS_WORK)/$(1)/$(3).time \
               $(OPENROAD_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(LAYOUT_SOURCE)/views.tcl \
               > $(VIEWS_WORK)/$(1)/$(3).log 2>&1 || { tail -n 20 $(VIEWS_WORK)/$(1)/$(3).log; exit 1; }; \
               cat $(VIEWS_WORK)/$(1)/$(3).time

# Checks of revision $(1) in the open tools, session $(2)
view_check = CHECK_STEP=$(2) CHECK_VIEW_DIR=$(VIEWS_DIR)/$(1) CHECK_REVISION=$(1) \
             CHECK_CORNERS="$(VIEW_CORNERS)" CHECK_MODES="$(VIEW_MODES)" CHECK_UNTIMED="$(VIEW_UNTIMED)" \
             CHECK_TECH_LEF=$(firstword $(LAYOUT_LEFS)) CHECK_LEFS="$(LAYOUT_LEFS)" \
             CHECK_LIBS="$(VIEW_LIB_tt) $(VIEW_SRAM_LIB)" \
             timeout $(CHECK_TIMEOUT) $(OPENROAD) -no_init -no_splash -exit -threads $(LAYOUT_THREADS) \
             $(LAYOUT_ROOT)/scripts/check_views.tcl

STA ?= sta

# Output arrivals of the base's views with and without the derates, at ss
# and ff, for the integration notes
.PHONY: port-derates
port-derates:
	@for corner in ss ff; do \
	    CHECK_VIEW_DIR=$(VIEWS_DIR)/frag_reasm CHECK_NAME=frag_reasm CHECK_CORNER=$$corner \
	    CHECK_LIBS="$$( [ $$corner = ss ] && echo $(VIEW_LIB_ss) || echo $(VIEW_LIB_ff) ) $(VIEW_SRAM_LIB)" \
	    timeout $(CHECK_TIMEOUT) $(STA) -no_init -no_splash -exit $(LAYOUT_ROOT)/scripts/port_derates.tcl \
	        | grep -E '^(port_derates|FAIL)' || exit 1; \
	done

define view_revision
views-$(1): $(call view_files,$(1)) $(LAYOUT_VIEWS)
	timeout $(CHECK_TIMEOUT) $(KLAYOUT) -b -r $(LAYOUT_ROOT)/scripts/check_view_gds.py \
	    -rd gds=$(VIEWS_DIR)/$(1)/frag_reasm.gds -rd lef=$(VIEWS_DIR)/$(1)/frag_reasm.lef
	$(call view_check,$(1),abstract)
	$(call view_check,$(1),flat)
	@cat $(VIEWS_WORK)/$(1)/*.time
	@ls -l $(call view_files,$(1))

$(VIEWS_DIR)/$(1)/frag_reasm.gds: $(VIEW_RESULTS_$(1))/6_final.odb $(LAYOUT_SOURCE)/view_gds.py
	@mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_WORK)/$(1)
	$(KLAYOUT) -b -r $(LAYOUT_SOURCE)/view_gds.py \
	    -rd source=$(VIEW_RESULTS_$(1))/6_final.gds -rd target=$$@

$(VIEWS_DIR)/$(1)/frag_reasm_spares.csv: $(VIEW_RESULTS_$(1))/6_final.def $(LAYOUT_ROOT)/scripts/spare_cells.py
	@mkdir -p $(VIEWS_DIR)/$(1)
	$(PYTHON) $(LAYOUT_ROOT)/scripts/spare_cells.py --def $$< --lef $(VIEW_CELL_LEF) \
	    --physical $(VIEW_PHYSICAL) --out $$@

$(VIEWS_DIR)/$(1)/frag_reasm.lef $(VIEWS_DIR)/$(1)/frag_reasm.v &: $(VIEW_RESULTS_$(1))/6_final.odb \
    $(LAYOUT_SOURCE)/views.tcl $(LAYOUT_VIEWS)
	@test -n "$(OPENROAD_EXE)" || { echo "flow.mk: OPENROAD_EXE is not set, see tools/tools.mk"; exit 1; }
	@mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_WORK)/$(1)
	$(call view_session,$(1),abstract,abstract,$(VIEW_LIB_tt) $(VIEW_SRAM_LIB))

# The constraints name the slow library in set_driving_cell, which the
# timing models would count into every arc at every corner.
$(VIEWS_WORK)/$(1)/model.sdc: $(VIEW_CONSTRAINTS_$(1))/func.sdc
	@mkdir -p $(VIEWS_WORK)/$(1)
	grep -v '^set_driving_cell' $$< > $$@

$(VIEWS_DIR)/$(1)/frag_reasm_%.lib $(VIEWS_DIR)/$(1)/frag_reasm_%.spef: $(VIEWS_WORK)/$(1)/model.sdc \
    $(VIEW_RESULTS_$(1))/6_final.odb $(LAYOUT_SOURCE)/views.tcl $(LAYOUT_SOURCE)/via_resistance.tcl $(LAYOUT_VIEWS)
	@test -n "$(OPENROAD_EXE)" || { echo "flow.mk: OPENROAD_EXE is not set, see tools/tools.mk"; exit 1; }
	@mkdir -p $(VIEWS_DIR)/$(1)
	VIEW_CORNER=$$* VIEW_LIBRARY=$(1)_$$* VIEW_RULES=$$(VIEW_RULES_$$*) VIEW_SDC=$$< \
	$(call view_session,$(1),corner,$$*,$$(VIEW_LIB_$$*) $(VIEW_SRAM_LIB))

$(VIEWS_DIR)/$(1)/frag_reasm_%.sdc: $(VIEW_CONSTRAINTS_$(1))/%.sdc $(VIEWS_DIR)/$(1)/frag_reasm_ss.spef \
    $(LAYOUT_SOURCE)/views.tcl
	VIEW_MODE=$$* VIEW_SDC=$$< VIEW_SPEF=$(VIEWS_DIR)/$(1)/frag_reasm_ss.spef \
	$(call view_session,$(1),mode,$$*,$(VIEW_LIB_ss) $(VIEW_SRAM_LIB))
endef

$(foreach revision,$(VIEW_REVISIONS),$(eval $(call view_revision,$(revision))))

# A mode of the next stepping is the base's mode with its port budgets.
$(ECO_CONSTRAINTS)/%.sdc: $(LAYOUT_ROOT)/constraints/%.sdc $(LAYOUT_ROOT)/constraints/eco/ports.sdc
	@mkdir -p $(dir $@)
	cat $^ > $@

.PHONY: $(VIEW_REVISIONS:%=views-%)

views: $(VIEW_REVISIONS:%=views-%)

# ----------------------------------------------------------------------------
# Floorplan check, pictures and stage timing
# ----------------------------------------------------------------------------
# CHECK_REVISION=eco holds a DEF of the next stepping to its own pin sides.
LAYOUT_CHECK_DEF     ?= $(LAYOUT_RESULTS)/3_place.odb.def
LAYOUT_CHECK_NETLIST ?= $(LAYOUT_RESULTS)/1_2_yosys.v
CHECK_REVISION       ?= base

layout-check:
	CHECK_DEF=$(LAYOUT_CHECK_DEF) CHECK_SETTINGS=$(LAYOUT_SOURCE)/config.mk \
	CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_NETLIST=$(LAYOUT_CHECK_NETLIST) CHECK_REVISION=$(CHECK_REVISION) \
	$(OPENROAD) -no_init -no_splash -exit $(LAYOUT_ROOT)/scripts/check_floorplan.tcl

LAYOUT_IMAGE_DEF ?= $(LAYOUT_RESULTS)/3_place.odb.def
LAYOUT_IMAGE     ?= $(LAYOUT_ROOT)/runs/place_first.png
LAYOUT_IMAGE_RES ?= 2.0
LAYOUT_IMAGE_ONLY ?=

layout-image:
	@mkdir -p $(dir $(LAYOUT_IMAGE))
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LAYOUT_IMAGE_DEF) IMAGE_PNG=$(LAYOUT_IMAGE) IMAGE_ONLY='$(LAYOUT_IMAGE_ONLY)' \
	IMAGE_LEFS="$(LAYOUT_LEFS)" IMAGE_RESOLUTION=$(LAYOUT_IMAGE_RES) \
	$(OPENROAD) -no_init -no_splash -exit $(LAYOUT_SOURCE)/layout_image.tcl

LAYOUT_TIMING_DEF ?= $(LAYOUT_RESULTS)/3_place.odb.def
LAYOUT_TIMING_SDC ?= $(LAYOUT_ROOT)/constraints/func.sdc
LAYOUT_SLOW_LIBS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                     $(abspath $(KIT_DIR))/$(LAYOUT_SRAM)_TT_1p8V_25C.lib

layout-timing:
	TIMING_DEF=$(LAYOUT_TIMING_DEF) TIMING_SDC=$(LAYOUT_TIMING_SDC) \
	TIMING_LEFS="$(LAYOUT_LEFS)" TIMING_LIBS="$(LAYOUT_SLOW_LIBS)" \
	$(OPENROAD) -no_init -no_splash -exit $(LAYOUT_SOURCE)/stage_timing.tcl

layout-clean:
	rm -rf $(LAYOUT_WORK)
