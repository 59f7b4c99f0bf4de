#!/bin/bash
# Routing session tries

# Run a routing session again while its router stops on pins without an access point (DRT-1231),
# listing those pins in the results folder's STEM.unroute, whose nets the next try routes again too.
# Usage: route_tries.sh UNROUTE_FILE LOG_FILE COMMAND...
unroute_file=$1
log_file=$2
shift 2
rm -f "$unroute_file"
for try in 1 2 3 4; do
  echo "route_tries: try $try of $(basename "$log_file" .log)"
  if "$@"; then
    exit 0
  fi
  pins=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log_file")
  if [ -z "$pins" ] || [ "$try" -eq 4 ]; then
    echo "route_tries: try $try failed"
    exit 1
  fi
  echo "route_tries: try $try stopped on pins without an access point: $pins"
  echo "$pins" >> "$unroute_file"
done
