#!/bin/bash
# mapping and route of ECO 2, tried again with the spare groups beside any violation left out
set -u
folder=$1
avoid=""
for attempt in 1 2 3 4; do
  ECO_AVOID="$avoid" ECO_REPORT=$folder/mapping.txt ECO_TOUCHED=$folder/touched.txt ECO_PATHS=$folder/paths.txt ECO_EDIT=$folder/edit \
    $ROUTER_RUN flow/eco2_edit.tcl > $folder/edit_$attempt.log 2>&1 || { tail -20 $folder/edit_$attempt.log; exit 1; }
  ECO_EDIT=$folder/edit ECO_TOUCHED=$folder/touched.txt ECO_SESSION=$folder/session \
    $ROUTER_RUN flow/eco2_route.tcl > $folder/route_$attempt.log 2>&1
  status=$?
  cp $folder/mapping.txt $folder/mapping_$attempt.txt
  if [ $status -eq 0 ]; then
    echo "ECO 2 stage: attempt $attempt routed clean, spare groups passed over: ${avoid:-none}"
    exit 0
  fi
  grep -q "violation type" $folder/session_drc.rpt 2>/dev/null || { tail -20 $folder/route_$attempt.log; exit 1; }
  crowded=$($PYTHON flow/eco2_crowded.py $folder/session_drc.rpt $folder/edit.def) || exit 1
  echo "ECO 2 stage: attempt $attempt left $(grep -c 'violation type' $folder/session_drc.rpt) violations beside spare groups $crowded"
  avoid="$avoid $crowded"
done
echo "ECO 2 stage: no clean route after $attempt attempts"
exit 1
