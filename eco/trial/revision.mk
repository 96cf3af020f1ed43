ECO_BASE_NAME := release 2.0
ECO_BASE_REVISION := 10
ECO_BIT := 24
ECO_LAYERS := li1 mcon met1 via met2

# The change must land in the cluster beside the read mux and stay short
ECO_SPARES := spare_regfile*
ECO_MAX_ADDED_UM := 250
ECO_CHECKS := frozen,equiv,structure,goals,layout,decks,timing
