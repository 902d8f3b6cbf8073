#!/bin/sh
# Route the ECO in sessions of its own: each attempt that the router stops
# with DRT-1231 leaves eco_retry.odb (exit code 2), and the next attempt starts
# a new session on it. Any other failure, or a fifth stop, fails the stage.
# Usage: flow/eco_route.sh OPENROAD  (the level's variables in the environment)
openroad=$1
input=eco_placed
attempt=1
while :; do
  ECO_ROUTE_INPUT=$input ECO_ATTEMPT=$attempt $openroad -no_init -exit flow/eco_route.tcl
  status=$?
  if [ $status -eq 0 ]; then
    exit 0
  fi
  if [ $status -ne 2 ] || [ $attempt -ge 5 ]; then
    echo "ECO route: attempt $attempt failed with status $status" >&2
    exit 1
  fi
  input=eco_retry
  attempt=$((attempt + 1))
done
