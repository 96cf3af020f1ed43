ECO_BASE_NAME := release 3.0
ECO_BASE_REVISION := 20
ECO_BIT := 24
ECO_LAYERS := li1 mcon met1 via met2

# The change must land in the cluster beside the read mux and stay short
ECO_SPARES := spare_regfile*
ECO_MAX_ADDED_UM := 250
ECO_CHECKS := frozen,equiv,structure,design,bench,size,goals,layout,decks,timing

# The select, the acknowledge and the term's wiring near the cluster run on met3 and met4, so they
# are kept and take branches on met2 and below
ECO_BRANCH := yes
ECO_PICTURE_AREA := 1020 1280 1160 1430
