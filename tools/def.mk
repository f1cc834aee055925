# ============================================================================
# def.mk : DEF views of the router's databases
# ============================================================================

# OpenROAD and the early sign-off read DEF, since the router's databases are
# its own format.
$(ORFS_RESULTS)/%.def: $(ORFS_RESULTS)/%.odb
	DEF_FROM=$< DEF_TO=$@ $(PNR_EXE) -exit -no_init -threads $(FLOW_CORES) -no_splash \
	  $(FLOW_ROOT)/tools/write_def.tcl > $(@:.def=_def.log) 2>&1 \
	  || { tail -5 $(@:.def=_def.log); rm -f $@; exit 1; }
