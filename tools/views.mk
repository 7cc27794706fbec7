# Hand-off view sessions

# Run one session of flow/views.tcl
# The layout tool writes the views, because its database is the one the flow leaves.
define run_views
laypnr -threads $(VIEW_THREADS) -no_splash -exit -log $(VIEWS_DIR)/$(1).log flow/views.tcl > /dev/null
endef
