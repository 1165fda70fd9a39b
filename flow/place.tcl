# After each placement step that adds cells
# Repair buffers arrive without supply connections, and the grid's rules are kept in the database.
global_connect
