# moves the first wire of _000002_, a net that no change list names, by writing three more digits into its x coordinate, so the splice check must stop
/^    - _000002_ /,/;$/{
  0,/ROUTED Metal[0-9] ( [0-9]* /s/\(ROUTED Metal[0-9] ( \)\([0-9]*\) /\1\2480 /
}
