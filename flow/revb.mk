# revision B of magdalena_toa, an ECO on the base's routed database, included
# from the top Makefile after flow/backend.mk

REVB_BASE := $(DESIGN)
REVB_DESIGN := $(REVB_BASE)_revb
REVB_BUILD := build/$(REVB_DESIGN)
REVB_ENV := DESIGN=$(REVB_DESIGN) BUILD_DIR=$(REVB_BUILD)
REVB_LIB := flow/lib/common.tcl flow/lib/checks.tcl flow/lib/eco.tcl flow/stages/corners.tcl \
	$(wildcard flow/$(REVB_DESIGN)/*.tcl) $(foreach name,setup clock route pdn,flow/$(REVB_BASE)/$(name).tcl)
REVB_VALUES := $(TOOL_VALUES) revision=$(REVB_DESIGN)

.PHONY: revb revb_outline revb_eco revb_finish

revb_outline: $(REVB_BUILD)/outline.done
revb_eco: $(REVB_BUILD)/eco.done
revb_finish: $(REVB_BUILD)/finish.done
revb: $(REVB_BUILD)/gds.done

# the base's finish key heads the chain, so that a new base database
# rebuilds revision B
$(REVB_BUILD)/keys/outline.key: $(FLOW_BUILD)/keys/finish.key FORCE
	@$(KEY) key $@ --after $< --files flow/stages/revb_outline.tcl $(REVB_LIB) $(CONSTRAINTS) $(BACKEND_PLATFORM) \
		--values $(REVB_VALUES)

$(REVB_BUILD)/keys/eco.key: $(REVB_BUILD)/keys/outline.key FORCE
	@$(KEY) key $@ --after $< --files flow/stages/revb_eco.tcl flow/stages/revb_design.tcl flow/lib/revb.tcl flow/stages/extract.tcl $(REVB_LIB) $(CONSTRAINTS) \
		$(RCX_RULES)

$(REVB_BUILD)/keys/finish.key: $(REVB_BUILD)/keys/eco.key FORCE
	@$(KEY) key $@ --after $< --files flow/stages/finish.tcl $(REVB_LIB) $(CONSTRAINTS) $(RCX_RULES)

$(REVB_BUILD)/keys/gds.key: $(REVB_BUILD)/keys/finish.key FORCE
	@$(KEY) key $@ --after $< --files flow/stages/gds.py $(KLAYOUT_TECH) $(PLATFORM_LEFS) $(PLATFORM_GDS) \
		--values "klayout=$(shell $(PYTHON_KLAYOUT) -c 'import klayout.db; print(klayout.db.__version__)')"

# run_stage for revision B's build folder
define revb_stage
	@mkdir -p $(REVB_BUILD)/logs $(REVB_BUILD)/reports
	@if $(KEY) fresh $< $@; then touch $@; else \
		echo "== $(REVB_DESIGN) $(1)"; start=$$(date +%s); \
		if ( $(2) ) > $(REVB_BUILD)/logs/$(1).log 2>&1; then \
			echo "$(1) $$(( $$(date +%s) - start )) s" >> $(REVB_BUILD)/reports/runtime.txt; \
			cp $< $@; \
		else \
			tail -n 40 $(REVB_BUILD)/logs/$(1).log; echo "$(1) failed, log in $(REVB_BUILD)/logs/$(1).log"; exit 1; \
		fi; \
	fi
endef

# outline cut, grid, strip cells moved west and their nets routed again
$(REVB_BUILD)/outline.done: $(REVB_BUILD)/keys/outline.key | $(FLOW_BUILD)/finish.done
	$(call revb_stage,outline,$(REVB_ENV) LD_PRELOAD=libjemalloc.so.2 $(OPENROAD) flow/stages/revb_outline.tcl)
	@cat $(REVB_BUILD)/reports/revb_outline.txt

# timing repair on the extracted database, and routing of what it changed
$(REVB_BUILD)/eco.done: $(REVB_BUILD)/keys/eco.key | $(REVB_BUILD)/outline.done
	$(call revb_stage,eco,$(REVB_ENV) LD_PRELOAD=libjemalloc.so.2 $(OPENROAD) flow/stages/revb_eco.tcl)
	@cat $(REVB_BUILD)/reports/revb_eco.txt

$(REVB_BUILD)/finish.done: $(REVB_BUILD)/keys/finish.key | $(REVB_BUILD)/eco.done
	$(call revb_stage,finish,$(REVB_ENV) $(GUI_OPENROAD) flow/stages/finish.tcl)
	@cat $(REVB_BUILD)/reports/finish.txt

$(REVB_BUILD)/gds.done: $(REVB_BUILD)/keys/gds.key | $(REVB_BUILD)/finish.done
	$(call revb_stage,gds,$(PYTHON_KLAYOUT) flow/stages/gds.py --def $(REVB_BUILD)/final.def --top $(REVB_BASE) \
		--tech $(KLAYOUT_TECH) --lef $(PLATFORM_LEFS) --gds $(PLATFORM_GDS) --allow-empty 'fakeram.*' \
		--out $(REVB_BUILD)/final.gds)
	@tail -n 1 $(REVB_BUILD)/logs/gds.log
