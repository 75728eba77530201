# ----------------------------------------------------------------------------
# Makefile    Kinneret-LBT build from RTL to global route
# ----------------------------------------------------------------------------

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c

include flow/settings.mk

BUILD   = build/$(GRADE)
LOGS    = $(BUILD)/logs
REPORTS = $(BUILD)/reports
STAMPS  = $(BUILD)/stamps

export SDC_FUNC   = constraints/$(DESIGN)_func.sdc
export SDC_SHIFT  = constraints/$(DESIGN)_shift.sdc
export SDC_COMMON = constraints/$(DESIGN)_common.sdc
export REPORT_DIR = $(REPORTS)
export WORK_DIR   = $(BUILD)/objects

# The SDC sources the sign-off command's clock arrival procedures
SIGNOFF_HOME  = $(patsubst %/bin/,%,$(dir $(shell readlink -f $$(command -v signoff))))
SDC_FILES     = $(SDC_FUNC) $(SDC_SHIFT) $(SDC_COMMON) $(SIGNOFF_HOME)/sdc.tcl
STAGES        = floorplan pdn scan global_place detail_place cts global_route detail_route eco

.PHONY: all synth $(STAGES) clean FORCE
.DELETE_ON_ERROR:

all: detail_place

synth:        $(BUILD)/1_synth.v
floorplan:    $(BUILD)/2_floorplan.odb
pdn:          $(BUILD)/3_pdn.odb
scan:         $(BUILD)/4_scan.odb
global_place: $(BUILD)/5_global_place.odb
detail_place: $(BUILD)/6_detail_place.odb
cts:          $(BUILD)/7_cts.odb
global_route: $(BUILD)/8_global_route.odb
detail_route: $(BUILD)/9_detail_route.odb
eco:          $(BUILD)/10_eco.odb

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the digest of a stage's input files, settings and tool, and
# is rewritten only when that digest changes. Stages depend on their stamp,
# so a touched but unchanged input does not rerun them.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); \
	   $(foreach name,$(1),printf '%s=%s\n' '$(name)' '$($(name))';) \
	   $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(STAMPS)/synth.sha256: flow/synth.tcl $(RTL_FILES) FORCE
	$(call content_stamp,$(SYNTH_SETTINGS),yosys -V)

$(STAMPS)/floorplan.sha256: $(BUILD)/1_synth.v flow/floorplan.tcl FORCE
	$(call content_stamp,$(PLATFORM_SETTINGS) $(FLOORPLAN_SETTINGS),openroad -version)

$(STAMPS)/pdn.sha256: $(BUILD)/2_floorplan.odb flow/pdn.tcl FORCE
	$(call content_stamp,$(PLATFORM_SETTINGS) $(PDN_SETTINGS),openroad -version)

$(STAMPS)/scan.sha256: $(BUILD)/3_pdn.odb flow/scan.tcl FORCE
	$(call content_stamp,$(PLATFORM_SETTINGS) $(SCAN_SETTINGS),openroad -version)

$(STAMPS)/global_place.sha256: $(BUILD)/4_scan.odb flow/global_place.tcl $(SDC_FILES) FORCE
	$(call content_stamp,$(PLATFORM_SETTINGS) $(PLACE_SETTINGS),openroad -version)

$(STAMPS)/detail_place.sha256: $(BUILD)/5_global_place.odb flow/detail_place.tcl $(SDC_FILES) FORCE
	$(call content_stamp,$(PLATFORM_SETTINGS) $(DETAIL_PLACE_SETTINGS),openroad -version)

$(STAMPS)/cts.sha256: $(BUILD)/6_detail_place.odb flow/cts.tcl flow/hold_classes.tcl flow/scan_order.tcl $(SDC_FILES) FORCE
	$(call content_stamp,$(PLATFORM_SETTINGS) $(CTS_SETTINGS),openroad -version)

$(STAMPS)/global_route.sha256: $(BUILD)/7_cts.odb flow/global_route.tcl flow/hold_classes.tcl $(SDC_FILES) FORCE
	$(call content_stamp,$(PLATFORM_SETTINGS) $(GLOBAL_ROUTE_SETTINGS),openroad -version)

$(STAMPS)/detail_route.sha256: $(BUILD)/8_global_route.odb flow/detail_route.tcl $(SDC_FILES) FORCE
	$(call content_stamp,$(PLATFORM_SETTINGS) $(DETAIL_ROUTE_SETTINGS),openroad -version)

$(STAMPS)/eco.sha256: $(BUILD)/9_detail_route.odb flow/eco.tcl flow/hold_classes.tcl $(SDC_FILES) FORCE
	$(call content_stamp,$(PLATFORM_SETTINGS) $(ECO_SETTINGS),openroad -version)

FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha256
	@mkdir -p $(LOGS) $(REPORTS) $(WORK_DIR)
	NETLIST=$@ yosys -q -c flow/synth.tcl -l $(LOGS)/1_synth.log
	@test -s $@

# ----------------------------------------------------------------------------
# OpenROAD stages
# ----------------------------------------------------------------------------

# $(1) is the stage and $(2) the checkpoint that it starts from
define openroad_stage
	@mkdir -p $(LOGS) $(REPORTS)
	INPUT_DB=$(2) OUTPUT_DB=$@ NETLIST=$(BUILD)/1_synth.v \
	    openroad -exit -no_init -threads $(THREADS) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(basename $(@F)).log
	@test -s $@
endef

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call openroad_stage,floorplan,)

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sha256
	$(call openroad_stage,pdn,$(BUILD)/2_floorplan.odb)

$(BUILD)/4_scan.odb: $(STAMPS)/scan.sha256
	$(call openroad_stage,scan,$(BUILD)/3_pdn.odb)

$(BUILD)/5_global_place.odb: $(STAMPS)/global_place.sha256
	$(call openroad_stage,global_place,$(BUILD)/4_scan.odb)

$(BUILD)/6_detail_place.odb: $(STAMPS)/detail_place.sha256
	$(call openroad_stage,detail_place,$(BUILD)/5_global_place.odb)

$(BUILD)/7_cts.odb: $(STAMPS)/cts.sha256
	$(call openroad_stage,cts,$(BUILD)/6_detail_place.odb)

$(BUILD)/8_global_route.odb: $(STAMPS)/global_route.sha256
	$(call openroad_stage,global_route,$(BUILD)/7_cts.odb)

$(BUILD)/9_detail_route.odb: $(STAMPS)/detail_route.sha256
	$(call openroad_stage,detail_route,$(BUILD)/8_global_route.odb)

$(BUILD)/10_eco.odb: $(STAMPS)/eco.sha256
	$(call openroad_stage,eco,$(BUILD)/9_detail_route.odb)

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The final views are written from the ECO stage's database (run 13)
FINAL_SOURCE         = $(BUILD)/10_eco.odb

export FINAL_NETLIST = $(BUILD)/final.v
export FINAL_DEF     = $(BUILD)/final.def
export FINAL_LEF     = $(BUILD)/final.lef
export FINAL_SDC     = $(BUILD)/final.sdc
export FINAL_SPEF    = $(BUILD)/final.spef

.PHONY: final gds views

final: $(BUILD)/final.odb
gds:   $(BUILD)/final.gds

$(STAMPS)/final.sha256: $(FINAL_SOURCE) flow/final.tcl $(SDC_FILES) FORCE
	$(call content_stamp,$(PLATFORM_SETTINGS) $(FINAL_SETTINGS) FINAL_SOURCE,openroad -version)

$(BUILD)/final.odb: $(STAMPS)/final.sha256
	$(call openroad_stage,final,$(FINAL_SOURCE))

$(FINAL_NETLIST) $(FINAL_DEF) $(FINAL_LEF) $(FINAL_SDC) $(FINAL_SPEF): $(BUILD)/final.odb

$(WORK_DIR)/klayout.lyt: $(KLAYOUT_TECH_FILE)
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) --output $@ \
	    --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(BUILD)

# The GDS is streamed from the final DEF with the platform's layer map, and
# the cells' own layouts are kept as instances
$(BUILD)/final.gds: $(BUILD)/final.odb $(WORK_DIR)/klayout.lyt
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FINAL_DEF) -rd in_files="$(GDS_FILES)" \
	    -rd seal_file= -rd out_file=$@ -rd tech_file=$(WORK_DIR)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/final_gds.log
	@test -s $@

include flow/views.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/$(GRADE).toml
LIMITS_FILE    = signoff/$(GRADE).limits.toml
DESIGN_TAPS    = $(shell sed -n 's/^ *parameter TAPS *= *\([0-9]*\).*/\1/p' rtl/$(DESIGN).v)

.PHONY: ci ci-model ci-function ci-layout

ci: ci-model
	status=0; \
	for grade in $(GRADES); do \
	    $(MAKE) --no-print-directory GRADE=$$grade ci-function ci-layout || status=1; \
	done; \
	exit $$status

# The committed ROMs and cases must be exactly what their generators write
ci-model:
	python3 model/kinneret_model.py --selftest
	rm -rf build/generated && mkdir -p build/generated/rtl build/generated/cases
	python3 model/generate_roms.py --output build/generated/rtl
	python3 model/generate_cases.py --taps $(DESIGN_TAPS) --output build/generated/cases > /dev/null
	diff -r build/generated/rtl/pfb_coefficient_rom.v rtl/pfb_coefficient_rom.v
	diff -r build/generated/rtl/fft_twiddle_rom.v rtl/fft_twiddle_rom.v
	diff -r -x README.rst build/generated/cases tests/cases

# Mutants and coverage judge the same RTL and bench in both grades, so they
# run in the 1062.5 MHz grade's configuration alone
FUNCTION_CHECKS_kinneret_lbt       = lock,design,bench,mutants,coverage
FUNCTION_CHECKS_kinneret_lbt_1200  = lock,design,bench

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS_$(GRADE)) --out build/signoff/$(GRADE)_function -j $(THREADS)
	python3 scripts/reset_xcheck.py $(BUILD)/reset_xcheck

# The layout checks read the database from global placement, the first with
# the scan chains stitched
ci-layout: $(BUILD)/5_global_place.odb
	PLACEMENT=global INPUT_DB=$(BUILD)/5_global_place.odb NETLIST=$(BUILD)/1_synth.v SETTINGS_FILE=flow/settings.mk \
	    LIMITS_FILE=$(LIMITS_FILE) openroad -exit -no_init scripts/check_floorplan.tcl \
	    2>&1 | tee $(REPORTS)/check_floorplan.rpt
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_global_place.odb --out build/signoff/$(GRADE)_early -j $(THREADS)

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

.PHONY: picture

picture: $(BUILD)/6_detail_place.odb
	INPUT_DB=$< PICTURE=$(REPORTS)/layout.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture.tcl

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Setup paths by class
# ----------------------------------------------------------------------------

# Any grade's database timed at this grade's period, by default its own final
# database with its extraction. An empty PATHS_SPEF takes the placement
# estimate.
PATHS_DB     ?= $(BUILD)/final.odb
PATHS_SPEF   ?= $(FINAL_SPEF)
PATHS_REPORT ?= $(REPORTS)/grade_paths.rpt

.PHONY: grade-paths

grade-paths:
	@mkdir -p $(dir $(PATHS_REPORT))
	INPUT_DB=$(PATHS_DB) SPEF=$(PATHS_SPEF) OUTPUT_REPORT=$(PATHS_REPORT) \
	    openroad -exit -no_init -threads $(THREADS) scripts/report_grade_paths.tcl
	INPUT_DB=$(PATHS_DB) SPEF=$(PATHS_SPEF) OUTPUT_REPORT=$(PATHS_REPORT) \
	    openroad -exit -no_init -threads $(THREADS) scripts/report_power_estimate.tcl

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every result from the RTL to the GDS and hand-off views, then the project's
# own checks and the sign-off command, for each grade. GRADE on the command
# line signs off that grade alone. Each check runs whatever the others give,
# and the target fails if any of them fails.
.PHONY: signoff signoff-grade project-checks check-abstracts

ifeq ($(origin GRADE),command line)
  SIGNOFF_GRADES = $(GRADE)
else
  SIGNOFF_GRADES = $(GRADES)
endif

# Grades built side by side, each on THREADS threads
GRADE_JOBS ?= 2

# SIGNOFF_FLAGS=--record renews runs/signoff.csv once every other check
# passes. Two grades that record at once would both rewrite the file, so a
# grade's own flags go in SIGNOFF_FLAGS_<grade>.
SIGNOFF_FLAGS ?=

signoff:
	status=0; \
	$(MAKE) --no-print-directory -k -j $(GRADE_JOBS) $(SIGNOFF_GRADES:%=signoff-%) || status=1; \
	if [ "$(words $(SIGNOFF_GRADES))" -gt 1 ]; then \
	    $(MAKE) --no-print-directory check-abstracts || status=1; \
	fi; \
	exit $$status

$(GRADES:%=signoff-%): signoff-%:
	$(MAKE) --no-print-directory GRADE=$* signoff-grade

signoff-grade: views
	status=0; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/$(GRADE) -j $(THREADS) $(SIGNOFF_FLAGS) $(SIGNOFF_FLAGS_$(GRADE)) \
	    2>&1 | tee $(REPORTS)/signoff.rpt || status=1; \
	exit $$status

# The scan shift simulation, the four-state reset check, the layout check and
# the accumulator loop's slack at SS, each run whatever the others give
project-checks: $(BUILD)/final.odb
	status=0; \
	python3 scripts/scan_shift.py $(FINAL_NETLIST) $(BUILD)/scan_shift --chains-report $(REPORTS)/scan_chains.rpt \
	    2>&1 | tee $(REPORTS)/scan_shift.rpt || status=1; \
	python3 scripts/reset_xcheck.py $(BUILD)/reset_xcheck \
	    2>&1 | tee $(REPORTS)/reset_xcheck.rpt || status=1; \
	INPUT_DB=$(BUILD)/final.odb openroad -exit -no_init -threads $(THREADS) scripts/check_layout.tcl \
	    2>&1 | tee $(REPORTS)/check_layout.rpt || status=1; \
	INPUT_DB=$(BUILD)/final.odb SPEF=$(FINAL_SPEF) openroad -exit -no_init -threads $(THREADS) \
	    scripts/report_accumulator.tcl 2>&1 | tee $(REPORTS)/accumulator_loop.rpt || status=1; \
	exit $$status

# The grades' abstracts must be equal line for line, apart from the commit
# named in the first line
ABSTRACTS = $(foreach grade,$(GRADES),build/$(grade)/abstract/$(DESIGN).lef)

check-abstracts:
	python3 scripts/compare_abstracts.py $(ABSTRACTS) 2>&1 | tee build/check_abstracts.rpt
