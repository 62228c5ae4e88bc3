# ----------------------------------------------------------------------------
# antenna_margin.drc    Gates over a margin, for the strict antenna deck
# ----------------------------------------------------------------------------

# This runs in the strict copy of the kit's antenna deck, ahead of the
# worst-ratio search, where ar_all_layers still holds every gate with its
# ratios. The margin comes on the command line (-rd margin=RATIO).
margin = ($margin || '').to_f
raise 'antenna_margin.drc: no margin given (-rd margin=RATIO)' unless margin > 0

logger.info("Finding gates at or above a metal ratio of #{margin}")
over = ar_all_layers.selected_if("value('sum_m1_tm2') >= #{margin}")
logger.info("#{over.count} gates at or above #{margin}")
over.output('Strict.over_margin', "margin=#{margin} gates=#{over.count}")
over.forget
