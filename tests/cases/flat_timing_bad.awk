/^\*D_NET/ {
  $3 = $3 * scale
  print
  next
}
/^\*CAP/ {
  in_cap = 1
  print
  next
}
/^\*(RES|END|CONN)/ {
  in_cap = 0
}
in_cap && NF >= 3 {
  $NF = $NF * scale
}
{
  print
}
