# ----------------------------------------------------------------------------
# settings.mk    Flow settings by stage
# ----------------------------------------------------------------------------

# Each stage's list of names below goes into its content stamp, so a stage
# is redone when one of its own settings changes.

# ----------------------------------------------------------------------------
# Design and run
# ----------------------------------------------------------------------------

export DESIGN            = kinneret_lbt
export THREADS           = 8

export RTL_FILES         = $(sort $(wildcard rtl/*.v))

# ----------------------------------------------------------------------------
# Grades
# ----------------------------------------------------------------------------

# Each grade builds the same RTL in a folder of its own under its sign-off
# configuration's name. GRADE selects one.
GRADES                   = kinneret_lbt kinneret_lbt_1200
export GRADE            ?= kinneret_lbt

# Core clock period in ps in function mode. The constraints take the clock
# and every bound of one core period from it.
CORE_PERIOD_kinneret_lbt       = 941
CORE_PERIOD_kinneret_lbt_1200  = 833

# Die width and height in um. The 1062.5 MHz grade sizes its die from its
# netlist. The 1200 MHz grade is a drop-in and takes that die as it stands.
DIE_SIZE_kinneret_lbt          =
DIE_SIZE_kinneret_lbt_1200     = 190.404 126.900

# Setup repair at global route on the routed estimate, with its margin in
# ps, or none where empty. The 1062.5 MHz grade meets setup there without it.
# The 1200 MHz grade's first trial met setup at the tree stage on the
# placement estimate and lost 41 ps on the routed one.
GLOBAL_ROUTE_SETUP_MARGIN_kinneret_lbt       =
GLOBAL_ROUTE_SETUP_MARGIN_kinneret_lbt_1200  = 0

# Setup margins in ps for repair at placement, with ideal clocks, and at the
# tree. In the 1200 MHz grade's first trial the tree took 48 ps of setup at
# placement, mostly OCV and skew on twiddle paths that the H-tree splits at
# its first level, and repair stopped at 0 on estimates that lost 20 to 40 ps
# later on.
PLACE_SETUP_MARGIN_kinneret_lbt              =
PLACE_SETUP_MARGIN_kinneret_lbt_1200         = 45
SETUP_SLACK_MARGIN_kinneret_lbt              = 0
SETUP_SLACK_MARGIN_kinneret_lbt_1200         = 20

export CORE_PERIOD               = $(CORE_PERIOD_$(GRADE))
export DIE_SIZE                  = $(DIE_SIZE_$(GRADE))
export GLOBAL_ROUTE_SETUP_MARGIN = $(GLOBAL_ROUTE_SETUP_MARGIN_$(GRADE))
export PLACE_SETUP_MARGIN        = $(PLACE_SETUP_MARGIN_$(GRADE))
export SETUP_SLACK_MARGIN        = $(SETUP_SLACK_MARGIN_$(GRADE))

ifeq ($(CORE_PERIOD),)
  $(error GRADE $(GRADE) is none of $(GRADES))
endif

GRADE_SETTINGS           = GRADE CORE_PERIOD

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

export PLATFORM_DIR      = $(FLOW_HOME)/platforms/asap7
LIB_DIR                  = $(PLATFORM_DIR)/lib/NLDM

# LVT comes first, since it gives the flops and clock buffers
export VT_LIST           = LVT RVT SLVT
VT_TAGS                  = L R SL

export TECH_LEF          = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF            = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                           $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export GDS_FILES         = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# Standard cells of one corner ($(1): SS, TT or FF) in the Vts of $(2)
cell_libs = $(foreach vt,$(2), \
              $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# The SRAM views are typical only, in ns and pF. They follow the standard
# cells in every list, so that a session's units are ps and fF.
export MACRO_LIBS        = $(LIB_DIR)/fakeram_256x64.lib \
                           $(LIB_DIR)/fakeram7_256x32.lib
export SLOW_LIB_FILES    = $(strip $(call cell_libs,SS,$(VT_LIST)) $(MACRO_LIBS))
export TYPICAL_LIB_FILES = $(strip $(call cell_libs,TT,$(VT_LIST)) $(MACRO_LIBS))
export FAST_LIB_FILES    = $(strip $(call cell_libs,FF,$(VT_LIST)) $(MACRO_LIBS))

export PLACE_SITE        = asap7sc7p5t
export MAKE_TRACKS       = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL        = $(PLATFORM_DIR)/setRC.tcl

# DFFHQx4 has no scan twin, so flops map to DFFHQN
export DONT_USE_CELLS    = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

export TIEHI_CELL        = TIEHIx1_ASAP7_75t_L
export TIELO_CELL        = TIELOx1_ASAP7_75t_L
export BUFFER_CELL       = BUFx2_ASAP7_75t_L
export HOLD_BUF_CELL     = BUFx2_ASAP7_75t_L
export PORT_DRIVER       = BUFx4_ASAP7_75t_R

PLATFORM_SETTINGS        = DESIGN PLATFORM_DIR VT_LIST TECH_LEF SC_LEF ADDITIONAL_LEFS GDS_FILES \
                           MACRO_LIBS SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES PLACE_SITE \
                           MAKE_TRACKS SET_RC_TCL DONT_USE_CELLS TIEHI_CELL TIELO_CELL BUFFER_CELL \
                           HOLD_BUF_CELL PORT_DRIVER $(ROUTING_SETTINGS) $(GRADE_SETTINGS)

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

ROUTING_SETTINGS         = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# ABC maps to LVT and SLVT at the slow corner. RVT is as large as LVT and
# only slower, so it is left to later power recovery.
export SYNTH_LIB_FILES   = $(strip $(call cell_libs,SS,$(VT_LIST)))
export ABC_LIB_FILES     = $(strip $(call cell_libs,SS,LVT SLVT))
export DFF_LIB           = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export ABC_DRIVER_CELL   = BUFx2_ASAP7_75t_L
export ABC_LOAD_FF       = 3.9
export SLVT_AREA_FACTOR  = 1.5

SYNTH_SETTINGS           = DESIGN RTL_FILES SYNTH_LIB_FILES ABC_LIB_FILES MACRO_LIBS \
                           SLOW_LIB_FILES DFF_LIB DONT_USE_CELLS ABC_DRIVER_CELL ABC_LOAD_FF \
                           SLVT_AREA_FACTOR TIEHI_CELL TIELO_CELL BUFFER_CELL FLOW_HOME

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export CORE_UTILIZATION  = 54
export TAPCELL_TCL       = $(PLATFORM_DIR)/openRoad/tapcell.tcl
export TAP_CELL_NAME     = TAPCELL_ASAP7_75t_L
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

FLOORPLAN_SETTINGS       = CORE_UTILIZATION DIE_SIZE TAPCELL_TCL TAP_CELL_NAME MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y \
                           PDN_M5_STRAPS PDN_M6_STRAPS

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Cut columns of each M6 to M9 via stack, whose M7 pad is then 0.516 um
# across. The deck allows 640 nm (M7.W.2).
# Core straps as width, spacing, pitch and offset in um. The floorplan lays
# the monitor's channel between them.
export PDN_M5_STRAPS     = 0.120 0.072 5.40 0.300
export PDN_M6_STRAPS     = 0.288 0.096 5.40 0.513

export PDN_STACK_COLUMNS = 3
export M7_MAX_WIDTH      = 0.640

PDN_SETTINGS             = PDN_M5_STRAPS PDN_M6_STRAPS PDN_STACK_COLUMNS M7_MAX_WIDTH

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CHAINS       = 12

SCAN_SETTINGS            = SCAN_CHAINS

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export FILL_CELLS        = $(foreach tag,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(tag) FILLER_ASAP7_75t_$(tag) \
                             DECAPx1_ASAP7_75t_$(tag) DECAPx2_ASAP7_75t_$(tag) DECAPx4_ASAP7_75t_$(tag) \
                             DECAPx6_ASAP7_75t_$(tag) DECAPx10_ASAP7_75t_$(tag))

PLACE_SETTINGS           = FILL_CELLS PLACE_DENSITY SCAN_CHAINS

# Slew and capacitance margins in percent of each limit for repair at
# placement and after global route. Run 09 routed one net 11% over its
# estimate at global route (290 to 326 ps at SS) with no margin.
export SLEW_MARGIN       = 20
export CAP_MARGIN        = 20

DETAIL_PLACE_SETTINGS    = $(PLACE_SETTINGS) SLEW_MARGIN CAP_MARGIN PLACE_SETUP_MARGIN

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# One LVT buffer size for the whole tree, and clock wires estimated on M5
# rather than at the platform's 51 ohm/um
export CTS_BUFFER_LIST    = BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER    = BUFx12_ASAP7_75t_L
export CTS_WIRE_LAYER     = M5

# Margins are in ps, on top of the constraints' 8 ps hold uncertainty and
# 5% derates, and the setup margin is the grade's. The global route repairs
# hold again on its routed estimate, so a wider hold margin here only moves
# buffers from there to here (run 15).
export HOLD_SLACK_MARGIN  = 10

# Radius in um round an SRAM's clock pin in which it takes the earliest leaf
export SRAM_CLOCK_RADIUS  = 15

# Leaf groups of a scan chain are sorted latest clock first in runs of at
# most this many, whose centres lie within the radius in um
export SCAN_ORDER_WINDOW  = 4
export SCAN_ORDER_RADIUS  = 12

CTS_SETTINGS             = CTS_BUFFER_LIST CTS_ROOT_BUFFER CTS_WIRE_LAYER SETUP_SLACK_MARGIN \
                           HOLD_SLACK_MARGIN SRAM_CLOCK_RADIUS SCAN_ORDER_WINDOW SCAN_ORDER_RADIUS

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

export GLOBAL_ROUTE_ADJUSTMENT = 0.25
export GLOBAL_ROUTE_ITERATIONS = 50

# Hold margin in ps on the routed estimate. Run 14 lost up to 7.2 ps from
# there to the routed extraction, on which the ECO repairs to 10 ps.
export GLOBAL_ROUTE_HOLD_MARGIN = 12

GLOBAL_ROUTE_SETTINGS    = GLOBAL_ROUTE_ADJUSTMENT GLOBAL_ROUTE_ITERATIONS SLEW_MARGIN CAP_MARGIN \
                           GLOBAL_ROUTE_HOLD_MARGIN GLOBAL_ROUTE_SETUP_MARGIN

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

export DETAIL_ROUTE_ITERATIONS = 64
export ANTENNA_REPAIR_ROUNDS   = 3

DETAIL_ROUTE_SETTINGS    = FILL_CELLS DETAIL_ROUTE_ITERATIONS ANTENNA_REPAIR_ROUNDS

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

export RCX_RULES         = $(PLATFORM_DIR)/rcx_patterns.rules
export PHYSICAL_CELLS    = FILLER* DECAP* TAPCELL*
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt

# The SRAMs have no layout in the kit and stay empty in the GDS
export GDS_ALLOW_EMPTY   = fakeram.*

FINAL_SETTINGS           = RCX_RULES PHYSICAL_CELLS
GDS_SETTINGS             = KLAYOUT_TECH_FILE GDS_ALLOW_EMPTY

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The flow keeps 5 ps of hold at FF on the final extraction, on top of the
# constraints' 8 ps uncertainty and 5% derates, since a flat top can read a
# block's hold a few picoseconds worse than the block alone. The ECO repairs
# to 5 ps more on its own estimate, which times the new buffers' nets with
# estimated wires. In run 14 such a net's extraction took 4.8 ps from a
# neighbouring endpoint, which ended at 5.3 ps.
export HOLD_FINAL_MARGIN = 5
export ECO_HOLD_MARGIN   = 10

# Clock roots, and the test ports that every mode holds by case analysis
export PORT_BUFFER_EXEMPT = clk_core clk_reg scan_en test_mode

# Edits that the stage makes. An empty list is the control run.
export ECO_EDITS        ?= vias ports hold

# Halo in um round each new cell in which kept wires on M1 to M3 are routed
# again, about 14 M2 tracks across and one row up and down
export ECO_HALO_X        = 0.5
export ECO_HALO_Y        = 0.27

# Routing passes at most, the incremental first pass included
export ECO_ROUTE_STEPS   = 16

# Full routing along every guide, or incremental routing round the kept
# wires. The incremental mode stopped at a pin without access point on an
# untouched net in run 18, and its marker passes left M3 spacing markers
# in runs 16 and 19.
export ECO_ROUTING      ?= full

ECO_SETTINGS             = ECO_EDITS ECO_HOLD_MARGIN HOLD_FINAL_MARGIN PORT_BUFFER_EXEMPT M7_MAX_WIDTH ECO_ROUTE_STEPS FILL_CELLS RCX_RULES \
                           ECO_HALO_X ECO_HALO_Y ECO_ROUTING DETAIL_ROUTE_ITERATIONS
