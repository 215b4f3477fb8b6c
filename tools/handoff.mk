# hand-off views: the layout scripts run in the place-and-route tool, on four threads at most
handoff_command = $(pnr_command) -threads $(HANDOFF_THREADS)
