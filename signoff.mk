# SIGN-OFF
# Rebuilds release 1.6 from its patched copy to GDS, the picture, the hand-off views and reports, runs the
# whole sign-off with its record, and then the project's own checks and the equivalence proof. Every step
# after the build runs; the target fails if any did. Earlier releases sign off at the commits that the
# README names.
.PHONY: signoff
signoff:
	$(MAKE) rel16-signoff

# README PICTURE
# A small picture of release 1.6's final layout for the README, committed with the run that made it.
.PHONY: doc-picture
doc-picture: build/rel16/final/barrow_acq.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen WIDTH=600 FLOW_DIR=build/rel16 DEF=build/rel16/final/barrow_acq.def PNG=doc/layout.png \
	  openroad -exit \
	  -no_splash -threads $(NUM_THREADS) flow/picture.tcl > build/rel16/doc_picture.log 2>&1 \
	  || (tail -20 build/rel16/doc_picture.log; exit 1)
include eco.mk
