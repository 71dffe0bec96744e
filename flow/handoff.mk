HANDOFF := build/handoff
HANDOFF_BANK := $(HANDOFF)/corr_bank
HANDOFF_TOP := $(HANDOFF)/yoke_otdr
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := slow typ fast

# FINAL DATABASES
# Each level hands over the views of its last database. Its GDS and SPEFs lie beside it under the
# same name, the nominal SPEF serving the typical corner.
BANK_FINAL_DB ?= $(BANK)/routed.odb
TOP_FINAL_DB ?= $(TOP)/routed.odb

# $(call handoff_spef,DATABASE,CORNER)
handoff_spef = $(basename $(1))$(if $(filter typ,$(2)),,_$(2)).spef
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(call handoff_spef,$(1),$(corner)))

BANK_HANDOFF_VIEWS := $(addprefix $(HANDOFF_BANK)/corr_bank,.gds .lef .v .pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) _func_on.sdc _scan_shift.sdc)
TOP_HANDOFF_VIEWS := $(addprefix $(HANDOFF_TOP)/yoke_otdr,.gds .lef .v .pg.v .upf \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) _func_on.sdc _func_off.sdc _scan_shift.sdc)

.PHONY: handoff handoff-bank handoff-top

handoff: $(HANDOFF)/manifest.txt
handoff-bank: $(BANK_HANDOFF_VIEWS)
handoff-top: $(TOP_HANDOFF_VIEWS)

# Like the project's checks, the views name no stage of the flow as a prerequisite, so that they
# never start a rebuild of either level. They are written again on every call from the databases
# and files in place, and a missing one fails its view. This also lets an ECO stage set the final
# database in yoke_otdr.mk, which is read after this file.
$(BANK_HANDOFF_VIEWS) $(TOP_HANDOFF_VIEWS): FORCE

# SESSIONS
# Each view is written as NAME.part and takes its name only once its tool has ended without an
# error line and left it non-empty.
# $(call handoff_keep,LOG,VIEWS)
define handoff_keep
! grep -E "^\[ERROR|^Error" $(1)
for view in $(2); do test -s $$view.part || { echo "$$view.part is empty"; exit 1; }; done
for view in $(2); do mv $$view.part $$view; done
endef

# A view copied from the flow is the one that the flow's own rules wrote after its database, and
# make signoff runs those rules first. No file date is compared here: a build folder laid anew
# gives its files the date of the copy (the bank's databases read younger than their GDS and
# SPEFs, and a date test stopped the bank's views), so a view left stale by a stage run by hand
# outside make is not caught. DATABASE names the source's database for the reader.
# $(call handoff_copy,SOURCE,DATABASE,CHECK)
define handoff_copy
mkdir -p $(@D)
test -s $(1) || { echo "$(1) is missing or empty"; exit 1; }
cp $(1) $@.part
test -s $@.part
$(3)
mv $@.part $@
endef

# CORR_BANK
# The bank's Liberty is the one that the top was built and signed off with.
$(HANDOFF_BANK)/corr_bank.gds:
	$(call handoff_copy,$(basename $(BANK_FINAL_DB)).gds,$(BANK_FINAL_DB),)

$(HANDOFF_BANK)/corr_bank_%.lib:
	$(call handoff_copy,$(BANK)/final/corr_bank_$*.lib,$(BANK_FINAL_DB),grep -q "^library (corr_bank_$*)" $@.part)

$(HANDOFF_BANK)/corr_bank_%.spef:
	$(call handoff_copy,$(call handoff_spef,$(BANK_FINAL_DB),$*),$(BANK_FINAL_DB),grep -q -m 1 '^\*DESIGN "corr_bank"' $@.part)

$(HANDOFF_BANK)/corr_bank.v $(HANDOFF_BANK)/corr_bank.pg.v &:
	mkdir -p $(HANDOFF_BANK) $(HANDOFF_LOGS)
	$(BANK_ENV) INPUT_DB=$(BANK_FINAL_DB) HANDOFF_NETLIST=$(HANDOFF_BANK)/corr_bank.v.part \
	  HANDOFF_SUPPLY_NETLIST=$(HANDOFF_BANK)/corr_bank.pg.v.part \
	  $(OPENROAD_RUN) flow/handoff_netlist.tcl 2>&1 | tee $(HANDOFF_LOGS)/corr_bank_netlist.log
	$(call handoff_keep,$(HANDOFF_LOGS)/corr_bank_netlist.log,$(HANDOFF_BANK)/corr_bank.v $(HANDOFF_BANK)/corr_bank.pg.v)

$(HANDOFF_BANK)/corr_bank.lef:
	mkdir -p $(HANDOFF_BANK) $(HANDOFF_LOGS)
	$(BANK_ENV) INPUT_DB=$(BANK_FINAL_DB) HANDOFF_LEF=$@.part HANDOFF_SUPPLY_LAYER=TopMetal1 \
	  $(OPENROAD_RUN) flow/handoff_lef.tcl 2>&1 | tee $(HANDOFF_LOGS)/corr_bank_lef.log
	$(call handoff_keep,$(HANDOFF_LOGS)/corr_bank_lef.log,$@)

$(HANDOFF_BANK)/corr_bank_%.sdc:
	mkdir -p $(HANDOFF_BANK) $(HANDOFF_LOGS)
	$(BANK_ENV) INPUT_DB=$(BANK_FINAL_DB) HANDOFF_SPEFS="$(call handoff_spefs,$(BANK_FINAL_DB))" HANDOFF_MODE=$* \
	  HANDOFF_SDC=$@.part $(OPENROAD_RUN) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/corr_bank_$*_sdc.log
	$(call handoff_keep,$(HANDOFF_LOGS)/corr_bank_$*_sdc.log,$@)

# YOKE_OTDR
$(HANDOFF_TOP)/yoke_otdr.gds:
	$(call handoff_copy,$(basename $(TOP_FINAL_DB)).gds,$(TOP_FINAL_DB),)

$(HANDOFF_TOP)/yoke_otdr_%.lib:
	$(call handoff_copy,$(TOP)/final/yoke_otdr_$*.lib,$(TOP_FINAL_DB),grep -q "^library (yoke_otdr_$*)" $@.part)

$(HANDOFF_TOP)/yoke_otdr_%.spef:
	$(call handoff_copy,$(call handoff_spef,$(TOP_FINAL_DB),$*),$(TOP_FINAL_DB),grep -q -m 1 '^\*DESIGN "yoke_otdr"' $@.part)

$(HANDOFF_TOP)/yoke_otdr.v $(HANDOFF_TOP)/yoke_otdr.pg.v &:
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)
	$(TOP_ENV) INPUT_DB=$(TOP_FINAL_DB) HANDOFF_NETLIST=$(HANDOFF_TOP)/yoke_otdr.v.part \
	  HANDOFF_SUPPLY_NETLIST=$(HANDOFF_TOP)/yoke_otdr.pg.v.part \
	  $(OPENROAD_RUN) flow/handoff_netlist.tcl 2>&1 | tee $(HANDOFF_LOGS)/yoke_otdr_netlist.log
	$(call handoff_keep,$(HANDOFF_LOGS)/yoke_otdr_netlist.log,$(HANDOFF_TOP)/yoke_otdr.v $(HANDOFF_TOP)/yoke_otdr.pg.v)

$(HANDOFF_TOP)/yoke_otdr.lef:
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)
	$(TOP_ENV) INPUT_DB=$(TOP_FINAL_DB) HANDOFF_LEF=$@.part HANDOFF_SUPPLY_LAYER=TopMetal2 \
	  $(OPENROAD_RUN) flow/handoff_lef.tcl 2>&1 | tee $(HANDOFF_LOGS)/yoke_otdr_lef.log
	$(call handoff_keep,$(HANDOFF_LOGS)/yoke_otdr_lef.log,$@)

$(HANDOFF_TOP)/yoke_otdr_%.sdc:
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)
	$(TOP_ENV) INPUT_DB=$(TOP_FINAL_DB) HANDOFF_SPEFS="$(call handoff_spefs,$(TOP_FINAL_DB))" HANDOFF_MODE=$* \
	  HANDOFF_SDC=$@.part $(OPENROAD_RUN) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/yoke_otdr_$*_sdc.log
	$(call handoff_keep,$(HANDOFF_LOGS)/yoke_otdr_$*_sdc.log,$@)

# The power intent goes out as committed, once the UPF check has held the final top to it. The
# check names its database as a prerequisite, which -o keeps from bringing the flow up to date.
$(HANDOFF_TOP)/yoke_otdr.upf:
	$(MAKE) --no-print-directory check-upf UPF_CHECK_DB=$(TOP_FINAL_DB) -o $(TOP_FINAL_DB)
	$(call handoff_copy,$(TOP_UPF),,)

# MANIFEST
# The commit checked out when the views were written, and a digest of each view.
$(HANDOFF)/manifest.txt: $(BANK_HANDOFF_VIEWS) $(TOP_HANDOFF_VIEWS)
	{ echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . || echo ', with local changes')"; \
	  (cd $(HANDOFF) && md5sum $(patsubst $(HANDOFF)/%,%,$^)); } > $@.part
	mv $@.part $@
	cat $@
