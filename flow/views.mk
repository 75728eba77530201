# ----------------------------------------------------------------------------
# views.mk    Hand-off views for chip integration
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# KLayout reads every LEF beside the DEF that it streams, so the abstract,
# whose macro has the design's name, is kept in a folder of its own
export ABSTRACT_LEF          = $(BUILD)/abstract/$(DESIGN).lef
export PHYSICAL_NETLIST      = $(BUILD)/final_physical.v

# Supply straps and pins are on M9, and signals stay on M7 and below
export ABSTRACT_SUPPLY_LAYER = M9
ABSTRACT_SIGNAL_LAYER        = $(MAX_ROUTING_LAYER)

# Widest opening in um that the check allows in the abstract's obstructions
# beside a signal pin, and beside an M9 strap, where the kit's spacing table
# asks 1.0 um next to a 1.6 um strap
ABSTRACT_SIGNAL_OPENING      = 0.05
ABSTRACT_SUPPLY_OPENING      = 1.0

# Layers that the abstract leaves open over the monitor keep-out, which the
# check finds among the routed design's blockages
ABSTRACT_KEEPOUT_LAYERS      = V0 M1 V1 M2 V2 M3 V3 M4

# Layers open over the SoC's channel from the east edge to the monitor, and
# over the access area in the square where its wires drop onto the pins
ABSTRACT_CHANNEL_LAYERS      = M6
ABSTRACT_ACCESS_LAYERS       = V4 M5 V5 M6

MODEL_CORNERS                = slow typical fast
MODEL_LIB_FILES_slow         = $(SLOW_LIB_FILES)
MODEL_LIB_FILES_typical      = $(TYPICAL_LIB_FILES)
MODEL_LIB_FILES_fast         = $(FAST_LIB_FILES)

VIEW_MODES                   = func shift
VIEW_CORNERS                 = $(MODEL_CORNERS)

# Commit that the views come from, marked dirty when the tree has changes.
# Outside a git checkout it is given on the command line (RUN_NAME=...).
export RUN_NAME             := $(shell git describe --always --dirty --abbrev=7 2>/dev/null)

TIMING_MODELS                = $(MODEL_CORNERS:%=$(BUILD)/final_%.lib)
MODE_SDCS                    = $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(BUILD)/final_$(mode)_%.sdc))
SDC_CHECKS                   = $(MODE_SDCS:$(BUILD)/final_%.sdc=check-sdc-%)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: lef liberty netlist spef sdc check-views check-view-ports $(SDC_CHECKS)

lef:     $(ABSTRACT_LEF)
liberty: $(TIMING_MODELS)
netlist: $(FINAL_NETLIST) $(PHYSICAL_NETLIST)
spef:    $(FINAL_SPEF)
sdc:     $(MODE_SDCS)

views: $(BUILD)/final.gds $(ABSTRACT_LEF) $(TIMING_MODELS) $(FINAL_NETLIST) $(PHYSICAL_NETLIST) \
       $(FINAL_SPEF) $(MODE_SDCS) check-views

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

$(ABSTRACT_LEF): $(BUILD)/final.odb flow/abstract_lef.tcl
	@mkdir -p $(LOGS) $(@D)
	INPUT_DB=$< OUTPUT_LEF=$@ openroad -exit -no_init flow/abstract_lef.tcl 2>&1 | tee $(LOGS)/final_abstract_lef.log
	@test -s $@

$(PHYSICAL_NETLIST): $(BUILD)/final.odb flow/physical_netlist.tcl
	@mkdir -p $(LOGS)
	INPUT_DB=$< OUTPUT_NETLIST=$@ openroad -exit -no_init flow/physical_netlist.tcl 2>&1 | tee $(LOGS)/final_physical_netlist.log
	@test -s $@

# ----------------------------------------------------------------------------
# Liberty and SDC
# ----------------------------------------------------------------------------

# One corner a session, so that each view has its own corner's delays
$(TIMING_MODELS): $(BUILD)/final_%.lib: $(BUILD)/final.odb $(FINAL_SPEF) flow/timing_model.tcl $(SDC_FILES)
	@mkdir -p $(LOGS) $(WORK_DIR)
	CORNER=$* LIB_FILES="$(MODEL_LIB_FILES_$*)" INPUT_DB=$< OUTPUT_LIB=$@ \
	    openroad -exit -no_init -threads $(THREADS) flow/timing_model.tcl 2>&1 | tee $(LOGS)/final_$*_lib.log
	@test -s $@

# One mode and corner a session, named final_<mode>_<corner>.sdc, each with
# its own corner's clock arrivals written into the port budgets
$(MODE_SDCS): $(BUILD)/final_%.sdc: $(BUILD)/final.odb $(FINAL_SPEF) flow/mode_sdc.tcl $(SDC_FILES)
	@mkdir -p $(LOGS) $(REPORTS)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	    MODE_SDC=constraints/$(DESIGN)_$(word 1,$(subst _, ,$*)).sdc \
	    LIB_FILES="$(MODEL_LIB_FILES_$(word 2,$(subst _, ,$*)))" INPUT_DB=$< OUTPUT_SDC=$@ \
	    openroad -exit -no_init -threads $(THREADS) flow/mode_sdc.tcl 2>&1 | tee $(LOGS)/final_$*_sdc.log
	@test -s $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-views: check-view-ports $(SDC_CHECKS)

check-view-ports: $(ABSTRACT_LEF) $(FINAL_NETLIST) $(PHYSICAL_NETLIST) $(TIMING_MODELS) $(FINAL_DEF)
	@mkdir -p $(REPORTS)
	python3 scripts/check_views.py --design $(DESIGN) --netlist $(FINAL_NETLIST) \
	    --physical-netlist $(PHYSICAL_NETLIST) --physical-cells "$(PHYSICAL_CELLS)" \
	    --lef $(ABSTRACT_LEF) --tech-lef $(TECH_LEF) --supply-layer $(ABSTRACT_SUPPLY_LAYER) \
	    --def $(FINAL_DEF) --keepout-layers "$(ABSTRACT_KEEPOUT_LAYERS)" \
	    --channel-layers "$(ABSTRACT_CHANNEL_LAYERS)" --access-layers "$(ABSTRACT_ACCESS_LAYERS)" \
	    --top-signal-layer $(ABSTRACT_SIGNAL_LAYER) --signal-opening $(ABSTRACT_SIGNAL_OPENING) \
	    --supply-opening $(ABSTRACT_SUPPLY_OPENING) --liberty $(TIMING_MODELS) \
	    2>&1 | tee $(REPORTS)/check_views.rpt

# Each file is read without the sign-off command's procedures, in a session
# of its own corner
$(SDC_CHECKS): check-sdc-%: $(BUILD)/final_%.sdc
	@mkdir -p $(REPORTS)
	CHECKED_SDC=$< REFERENCE_REPORT=$(REPORTS)/final_$*_sdc.rpt \
	    MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	    LIB_FILES="$(MODEL_LIB_FILES_$(word 2,$(subst _, ,$*)))" INPUT_DB=$(BUILD)/final.odb \
	    openroad -exit -no_init -threads $(THREADS) scripts/check_mode_sdc.tcl \
	    2>&1 | tee $(REPORTS)/check_$*_sdc.rpt
