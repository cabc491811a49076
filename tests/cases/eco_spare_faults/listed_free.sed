# the layout unchanged; the list names a spare AND2 that the change leaves free
