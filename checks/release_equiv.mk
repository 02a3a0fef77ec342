# EQUIVALENCE WITH A RELEASE
# make equiv-release-MODULE proves that the unit MODULE of the work tree's RTL
# behaves at its ports, cycle by cycle from a reset, as the same unit of the
# release RTL_RELEASE (1.0 by default). Registers may hold other values where
# no port shows them, as clock gates and narrowed enables leave them. The
# released RTL comes out of git whole, since units instantiate others, into
# build/equiv_release/MODULE/golden; the candidate is the RTL folder
# RELEASE_EQUIV_RTL (rtl by default, or a scratch copy). The SRAM macros,
# and the hardened partition at the top, are compared at their pins.
#
#   make equiv-release-lpc_capture
#   make equiv-release-lpc_mem RELEASE_EQUIV_PARAMS="WORDS=64 WIDTH=64"
#   make equiv-release-lpc_capture RELEASE_EQUIV_RTL=/tmp/x/rtl RELEASE_EQUIV_WALL=600
#   make equiv-release-lpc_fir RELEASE_EQUIV_ENV=none
#
# It ends with EQUIVALENT (exit 0), NOT EQUIVALENT (exit 1) or UNDECIDED
# (exit 2, or the tool's refusal); only exit 0 passes.
RTL_RELEASE            ?= eb1b670
RELEASE_EQUIV_RTL      ?= rtl
RELEASE_EQUIV_PARAMS   ?=
RELEASE_EQUIV_DIR      := build/equiv_release
RELEASE_EQUIV_CLOCKS   ?= clk ring_clk
RELEASE_EQUIV_RESETS   ?= rst_n=0 ring_rst_n=0
# scan_en and test_mode are held at 0 (functional mode), since both are
# static in operation (Redpoll-LPC interface, Top-level ports); mbist_mode is
# free.
RELEASE_EQUIV_CONSTANTS ?= scan_en=0 test_mode=0
lpc_top_RELEASE_BLACKBOX := lpc_path

# Inside the design every unit takes a reset that the control tree releases
# from a clk register, so no clock edge meets a release (Redpoll-LPC
# interface, Resets), and the proof takes it so. The control tree and the top
# take the ports, which may be released at any time.
RELEASE_EQUIV_RESET_RELEASE ?= synchronous
lpc_ctrl_tree_RELEASE_EQUIV_RESET_RELEASE := asynchronous
lpc_top_RELEASE_EQUIV_RESET_RELEASE       := asynchronous

# ENVIRONMENTS
# A unit whose inputs the design constrains is proved inside a wrapper,
# RELEASE_EQUIV_ENV_DIR/ENV.sv, that passes only the input sequences its
# upstream logic can make and shows an SRAM pin only where the macro reads it.
# The wrapper has the same name and ports in both designs and instantiates
# the unit by name, so each side wraps its own unit. RELEASE_EQUIV_ENV names
# the wrapper, or none for the bare unit; MODULE_RELEASE_EQUIV_ENV is the
# default of each unit.
RELEASE_EQUIV_ENV     ?=
RELEASE_EQUIV_ENV_DIR := checks/release_equiv
lpc_align_RELEASE_EQUIV_ENV       := lpc_align_env
lpc_capture_RELEASE_EQUIV_ENV     := lpc_capture_env
lpc_cmac_RELEASE_EQUIV_ENV        := lpc_cmac_env
lpc_coef_update_RELEASE_EQUIV_ENV := lpc_coef_update_env
lpc_fir_RELEASE_EQUIV_ENV         := lpc_fir_env
lpc_sequencer_RELEASE_EQUIV_ENV   := lpc_sequencer_env
lpc_top_regs_RELEASE_EQUIV_ENV    := lpc_top_regs_env
lpc_xupdate_RELEASE_EQUIV_ENV     := lpc_xupdate_env
release_equiv_env = $(filter-out none,$(or $(RELEASE_EQUIV_ENV),$($(1)_RELEASE_EQUIV_ENV)))
release_equiv_env_file = $(if $(call release_equiv_env,$(1)),$(RELEASE_EQUIV_ENV_DIR)/$(call release_equiv_env,$(1)).sv)

# One folder for each set of parameters, so that both SRAM shapes of a unit
# can run side by side; RELEASE_EQUIV_NAME names it otherwise, to keep the
# record of a run on a scratch copy. A wrapped run adds the wrapper's name.
RELEASE_EQUIV_NAME ?= job$(if $(strip $(RELEASE_EQUIV_PARAMS)),_$(subst =,,$(subst $() ,_,$(strip $(RELEASE_EQUIV_PARAMS)))))
release_equiv_job = $(RELEASE_EQUIV_DIR)/$(1)/$(RELEASE_EQUIV_NAME)$(addprefix _,$(call release_equiv_env,$(1)))

.PHONY: equiv-release-%
equiv-release-%:
	@test -d $(RELEASE_EQUIV_RTL) || { echo "no RTL folder $(RELEASE_EQUIV_RTL)"; exit 4; }
	@$(if $(call release_equiv_env,$*),test -f $(call release_equiv_env_file,$*) || { echo "no wrapper $(call release_equiv_env_file,$*)"; exit 4; }; \
	    grep -Eq '^ *$*( |$$)' $(call release_equiv_env_file,$*) || { echo "$(call release_equiv_env_file,$*) does not instantiate $*"; exit 4; }; \
	    echo "environment: $(call release_equiv_env_file,$*)",:)
	@mkdir -p $(RELEASE_EQUIV_DIR)/$*/golden
	@files=$$(git ls-tree -r --name-only $(RTL_RELEASE) -- rtl/) && \
	    [ -n "$$files" ] || { echo "no rtl/ at $(RTL_RELEASE)"; exit 4; }; \
	    for file in $$files; do \
	        target=$(RELEASE_EQUIV_DIR)/$*/golden/$${file#rtl/}; \
	        mkdir -p $$(dirname $$target); \
	        git show $(RTL_RELEASE):$$file > $$target.new.$$$$ && mv $$target.new.$$$$ $$target || exit 4; \
	    done; \
	    echo "$(RELEASE_EQUIV_DIR)/$*/golden: rtl/ of $(RTL_RELEASE) ($$(git rev-parse --short $(RTL_RELEASE)))"
	@echo "candidate: $(RELEASE_EQUIV_RTL)$(if $(filter rtl,$(RELEASE_EQUIV_RTL)), at HEAD $$(git rev-parse --short HEAD)$$(git status --porcelain -- rtl | grep -q . && echo ' with uncommitted changes'))"
	sv_files() { find "$$1" -name '*.sv' | sort | awk '/_pkg\.sv$$/ { print; next } { rest = rest $$0 "\n" } END { printf "%s", rest }'; }; \
	REQ_TOP=$(or $(call release_equiv_env,$*),$*) \
	REQ_UNIT=$* \
	REQ_GOLDEN_RTL="$$(sv_files $(RELEASE_EQUIV_DIR)/$*/golden) $(call release_equiv_env_file,$*)" \
	REQ_RTL="$$(sv_files $(RELEASE_EQUIV_RTL)) $(call release_equiv_env_file,$*)" \
	REQ_DIR=$(call release_equiv_job,$*) \
	REQ_LIBS="$(SLOW_LIBS)" \
	REQ_PARAMS="$(RELEASE_EQUIV_PARAMS)" \
	REQ_BLACKBOX="$($*_RELEASE_BLACKBOX)" \
	REQ_CLOCKS="$(RELEASE_EQUIV_CLOCKS)" \
	REQ_RESETS="$(RELEASE_EQUIV_RESETS)" \
	REQ_CONSTANTS="$(RELEASE_EQUIV_CONSTANTS)" \
	REQ_RESET_RELEASE=$(or $($*_RELEASE_EQUIV_RESET_RELEASE),$(RELEASE_EQUIV_RESET_RELEASE)) \
	$(RELEASE_EQUIV)
