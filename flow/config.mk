# ==============================================================================
# config.mk: ORFS synthesis settings of the remapper
# ==============================================================================
# flow.mk passes REPO_ROOT, RTL_FILES, FUNC_SDC and MACRO_LIST on the command
# line, together with DONT_USE_CELLS, which the platform would overwrite here.

export DESIGN_NAME             = remapper
export PLATFORM                = asap7

export VERILOG_FILES           = $(addprefix $(REPO_ROOT)/,$(RTL_FILES))
export SDC_FILE                = $(REPO_ROOT)/$(FUNC_SDC)
export SYNTH_HDL_FRONTEND      = slang

# Flip-flops keep the RTL's names, for the sign-off check against the RTL
export SYNTH_CANONICALIZE_TCL  = $(REPO_ROOT)/flow/synth_names.tcl

# Keep every module, so that cells can be counted by unit
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Slow corner, LVT first; SLVT and RVT are loaded as dont-use cells
export CORNER                  = WC
export ASAP7_USE_VT            = LVT SLVT RVT

# The SDC builds its period from ps, so ABC gets it directly
export ABC_CLOCK_PERIOD_IN_PS  = 1111

# Adders go to ABC with the rest of the logic. The platform's map makes
# ripple chains of FAx1 cells, and a region's 12-bit live count then took
# about 500 ps of the 1,111 ps cycle on the worst path.
export ADDER_MAP_FILE          =

include $(MACRO_LIST)
