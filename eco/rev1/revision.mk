ECO_BASE_NAME := release 1.0
ECO_BASE_REVISION := 00
ECO_BIT := 24
ECO_LAYERS := li1 mcon met1 via met2 via2 met3

# The patches apply to release 1.1's sources, whose RTL is release 1.0's
ECO_SOURCES := a9b6a10
ECO_PICTURE_AREA := 1050 1480 1320 1790
