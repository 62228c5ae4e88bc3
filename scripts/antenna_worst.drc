# ----------------------------------------------------------------------------
# antenna_worst.drc    Worst ratios, appended to the strict antenna deck
# ----------------------------------------------------------------------------

# This runs at the end of a copy of the kit's antenna deck, in its scope,
# where ar_all_layers holds every gate with its ratios as properties.

# Worst ratios over every gate
logger.info('Finding the worst cumulative ratios')
limits = { 'sum_m1_tm2' => ant_b_ratio, 'sum_v1_tv2' => ant_d_ratio }
worst = { 'sum_m1_tm2' => 0.0, 'sum_v1_tv2' => 0.0 }
over = { 'sum_m1_tm2' => 0, 'sum_v1_tv2' => 0 }
gates = 0
ar_all_layers.data.each do |polygon|
  values = polygon.properties
  gates += 1
  limits.each do |name, limit|
    value = values[name].to_f
    worst[name] = value if value > worst[name]
    over[name] += 1 if value >= limit
  end
end
logger.info("#{gates} gates, worst metal ratio #{worst['sum_m1_tm2']}, via ratio #{worst['sum_v1_tv2']}")

# Gates at the worst ratios
# The threshold goes through text, so ties are taken within a part in 1e9.
# A worst ratio of 0 would select every gate: that category stays empty.
categories = { 'sum_m1_tm2' => 'Strict.worst_metal', 'sum_v1_tv2' => 'Strict.worst_via' }
categories.each do |name, category|
  summary = "gates=#{gates} worst=#{worst[name]} over_limit=#{over[name]} limit=#{limits[name]}"
  selected = if worst[name] > 0
               ar_all_layers.selected_if("value('#{name}') >= #{worst[name] * (1.0 - 1e-9)}")
             else
               polygon_layer
             end
  selected.output(category, summary)
end
ar_all_layers.forget
