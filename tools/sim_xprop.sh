#!/bin/sh
exec poppy sim -f "$1" --top "$2" --seed 1 --threads 4 --build-threads 4
