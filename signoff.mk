# SIGN-OFF
# Rebuilds the level from its RTL to GDS, the picture, the hand-off views and reports, runs the whole
# sign-off with its record, and then the project's own checks, and the same for release 1.2's ECO on that
# layout and release 1.3's ECO on release 1.2's. Every step after the build runs; the target fails if any did.
.PHONY: signoff
signoff:
	env -u ROUTE_OVERFLOW_ALLOWED $(MAKE) final picture views
	status=0; \
	$(MAKE) handoff-reports views-compare || status=1; \
	signoff run signoff/barrow_acq.toml -j $(NUM_THREADS) --record || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) eco2-signoff || status=1; \
	exit $$status

# README PICTURE
# A small picture of the final layout for the README, committed with the run that made it.
.PHONY: doc-picture
doc-picture: $(FINAL).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen WIDTH=600 DEF=$(FINAL).def PNG=doc/layout.png openroad -exit -no_splash \
	  -threads $(NUM_THREADS) flow/picture.tcl > $(FLOW_DIR)/doc_picture.log 2>&1 || (tail -20 $(FLOW_DIR)/doc_picture.log; exit 1)
include eco.mk
