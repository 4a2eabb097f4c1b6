# place and route runs the stock flow on laypnr, which takes OpenROAD's commands
OPENROAD_EXE ?= /usr/local/bin/laypnr
