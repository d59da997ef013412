# Engineering change

# Release 1.2 has no change on its base, so this script changes nothing.
# A change edits it: take spares with take_spare, wire them with attach,
# and the stage reroutes every net that they touch.
