"""Lab PC client of the backbone PCS monitor's UDP command protocol."""
