# Two abutted mti macros

# The macro's views, from the top's own build unless given on the command line
MTI_PAIR_LEF ?= build/mti/views/mti.lef
MTI_PAIR_GDS ?= build/mti/results/asap7/mti/base/6_final.gds

PAIR_WORK := build/mti_pair
PAIR_RTL = $(shell $(PYTHON) flow/common/design_files.py flow/mti_pair/design.json)
PAIR_INPUTS = flow/mti_pair/pair.mk flow/mti_pair/design.json flow/common/design_files.py \
	flow/mti_pair/netlist.tcl flow/mti_pair/pair.tcl flow/mti_pair/stream.py \
	$(PAIR_RTL) $(MTI_PAIR_LEF) $(MTI_PAIR_GDS)

.PHONY: pair pair-seam pair-picture

$(PAIR_WORK)/stamps/pair.stamp: FORCE
	@$(PYTHON) flow/common/stamp.py $@ $(PAIR_INPUTS) -- "FLOW_HOME=$(FLOW_HOME)"

# Netlist, placement with the abutment check, then the merged GDS
$(PAIR_WORK)/stamps/pair.done: $(PAIR_WORK)/stamps/pair.stamp
	mkdir -p $(PAIR_WORK)/logs
	FLOW_HOME=$(FLOW_HOME) MTI_PAIR_FILES="$(PAIR_RTL)" MTI_PAIR_NETLIST=$(PAIR_WORK)/mti_pair.v \
	  yosys -q -l $(PAIR_WORK)/logs/netlist.log -c flow/mti_pair/netlist.tcl
	FLOW_HOME=$(FLOW_HOME) MTI_LEF=$(MTI_PAIR_LEF) MTI_PAIR_NETLIST=$(PAIR_WORK)/mti_pair.v MTI_PAIR_OUT=$(PAIR_WORK) \
	  openroad -exit -no_init -threads $(NUM_CORES) -log $(PAIR_WORK)/logs/pair.log flow/mti_pair/pair.tcl
	$(PYTHON) flow/mti_pair/stream.py --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(MTI_PAIR_LEF) \
	  --def $(PAIR_WORK)/mti_pair.def --gds $(MTI_PAIR_GDS) --out $(PAIR_WORK)/mti_pair.gds \
	  | tee $(PAIR_WORK)/logs/stream.log
	touch $@

pair: $(PAIR_WORK)/stamps/pair.done

# The flow's deck over the whole seam, which sign-off samples, against the
# same band with the macros pulled apart
$(PAIR_WORK)/stamps/seam.done: $(PAIR_WORK)/stamps/pair.done flow/mti_pair/seam_drc.py
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) flow/mti_pair/seam_drc.py --gds $(PAIR_WORK)/mti_pair.gds \
	  --out $(PAIR_WORK)/seam --threads $(NUM_CORES) | tee $(PAIR_WORK)/logs/seam.log
	touch $@

pair-seam: $(PAIR_WORK)/stamps/seam.done

# Picture of the pair's GDS, which doc/images/mti_pair.png copies
$(PAIR_WORK)/mti_pair.png: $(PAIR_WORK)/stamps/pair.done flow/mti_pair/picture.py
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) flow/mti_pair/picture.py $(PAIR_WORK)/mti_pair.gds $@

pair-picture: $(PAIR_WORK)/mti_pair.png
