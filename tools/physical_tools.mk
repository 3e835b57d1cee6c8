# Layout tool command lines

# the place-and-route tool runs one stage script and exits with its status
PNR_THREADS ?= 4
PNR ?= laypnr -threads $(PNR_THREADS) -exit

# OpenROAD draws the placement picture, which the place-and-route tool cannot
LAYOUT_VIEWER ?= openroad -no_init -no_splash -exit
